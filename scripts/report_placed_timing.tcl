# PLACED TIMING REPORT
# Reads a placed database with the sign-off SDC of one mode and the placement's wire estimate, and prints the worst
# slack of each corner and the worst path into each group of registers.
source $::env(SCRIPTS_DIR)/load.tcl

# The flow's own SDC leaves the test pins free, so the mode's SDC is loaded in its place, named from the results
# folder because load_design reads the SDC there.
set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set depth [llength [file split [file normalize $::env(RESULTS_DIR)]]]
set sdc [string repeat "../" [expr {$depth - 1}]][string trimleft [file normalize $::env(PROJECT_DIR)/constraints/$mode.sdc] /]
load_design 3_place.odb $sdc
estimate_parasitics -placement

foreach corner {slow fast} {
  set setup [[lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
  set hold [[lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
  puts [format "MODE %s CORNER %s setup %.3f hold %.3f" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}
report_tns

# WORST PATH BY GROUP
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.3] {
  set name [get_full_name [$path pin]]
  regsub {\.[^.]*$} $name {} group
  regsub -all {\[[0-9]+\]} $group {[]} group
  if {![dict exists $worst $group]} {
    dict set worst $group [list [$path slack] $name]
  }
}
dict for {group entry} $worst {
  puts "GROUP [format %.3f [expr {[lindex $entry 0] * 1e9}]] $group [lindex $entry 1]"
}
