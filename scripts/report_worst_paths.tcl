package require json

proc fail {reason} {
  puts stderr "report_worst_paths: $reason"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# Setup is reported at the slow corner and hold at the fast one, each in a session of its own, because with two
# corners loaded the latencies of generated clocks mix the corners.
set corner [setting CHECK_CORNER slow]
set corner_views [dict create \
  slow {setup max sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {hold min sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
  fail "CHECK_CORNER is $corner, not slow or fast"
}
lassign [dict get $corner_views $corner] check path_delay cell_lib sram_corner

set project [file normalize [file join [file dirname [info script]] ..]]
set mode [setting CHECK_MODE func]
set sdc $project/constraints/$mode.sdc
if {$mode ni {func shift} || ![file readable $sdc]} {
  fail "CHECK_MODE is $mode, which has no constraints/$mode.sdc"
}

set parasitics [setting PATHS_PARASITICS extracted]
set clocks [setting PATHS_CLOCKS propagated]
set count [setting PATHS_COUNT 10]
set name_width [setting PATHS_NAME_WIDTH 72]
set table [setting PATHS_TABLE ""]
if {$parasitics ni {extracted estimated}} {
  fail "PATHS_PARASITICS is $parasitics, not extracted or estimated"
}
if {$clocks ni {propagated ideal}} {
  fail "PATHS_CLOCKS is $clocks, not propagated or ideal"
}
if {![string is integer -strict $count] || $count < 1 || ![string is integer -strict $name_width] || $name_width < 12} {
  fail "PATHS_COUNT ($count) and PATHS_NAME_WIDTH ($name_width) must be whole numbers, at least 1 and 12"
}
if {$table eq ""} {
  fail "no output: set PATHS_TABLE to the file that takes the table"
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail "no database: CHECK_ODB is [setting CHECK_ODB unset], which cannot be read"
}
set spef ""
if {$parasitics eq "extracted"} {
  set spef [setting CHECK_SPEF ""]
  if {$spef eq "" || ![file readable $spef]} {
    fail "no extracted parasitics: CHECK_SPEF is [expr {$spef eq "" ? "unset" : $spef}], which cannot be read"
  }
}

# LIBRARIES AND DATABASE
# The standard cells are the flow platform's copies and the SRAMs the kit's own, as sign-off reads them.
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(CHECK_ODB)

# The parasitics are read before the constraints, so that the port delays count from the mean arrival on real wires,
# and again after them, because a load set by the SDC reaches a net's reduced model only when it is read again.
# Sign-off's SPEF of a flat layout can carry '|' as its divider, as slashes stand inside instance names.
proc load_parasitics {} {
  if {$::parasitics eq "estimated"} {
    estimate_parasitics -placement
    return
  }
  if {[catch { exec grep -m1 {^\*DIVIDER} $::spef } line] || [llength $line] != 2} {
    fail "$::spef has no *DIVIDER line"
  }
  set divider [lindex $line 1]
  sta::set_path_divider $divider
  read_spef $::spef
  sta::set_path_divider /
}

if {$parasitics eq "estimated"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
load_parasitics

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
load_parasitics

# A loaded driver without extracted parasitics would be timed with no wire, as with a SPEF of another layout. The
# tree's dummy loads and unread inputs have no loads and are passed over.
if {$parasitics eq "extracted"} {
  set unannotated 0
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> names]} {
    fail "cannot read the parasitic annotation report"
  }
  set block [ord::get_db_block]
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set driver [$block findITerm $name]
    if {$driver eq "NULL"} {
      set driver [$block findBTerm $name]
    }
    if {$driver eq "NULL"} {
      fail "the annotation report names $name, which is neither a pin nor a port"
    }
    set net [$driver getNet]
    if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] > 0} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated loaded drivers have no parasitics in $spef, which may be of another layout"
  }
}

# WORST PATHS
# One path per endpoint. Each path group gives its own worst paths, and the sorted union holds the worst overall.
set json_file [file join [file dirname [file normalize $table]] [file rootname [file tail $table]].json]
file mkdir [file dirname $json_file]
report_checks -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json > $json_file
# The timer's warnings go to the same file, ahead of the report.
set channel [open $json_file]
set report_text [read $channel]
close $channel
set start [string first "\{\"checks\"" $report_text]
if {$start < 0 || [catch { set report [json::json2dict [string range $report_text $start end]] } message]} {
  fail "cannot read the timer's path report $json_file"
}
set paths [lrange [dict get $report checks] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
  fail "the timer found no constrained $check path in mode $mode at $corner"
}

proc shorten {name} {
  set width $::name_width
  if {[string length $name] <= $width} {
    return $name
  }
  set head [expr {($width - 3) / 2}]
  set tail [expr {$width - 3 - $head}]
  return "[string range $name 0 [expr {$head - 1}]]...[string range $name end-[expr {$tail - 1}] end]"
}

# The clock latency at the last pin of a clock path is its arrival less the clock edge, source latency included.
proc latency {path key clock edge} {
  if {![dict exists $path $key] || [llength [dict get $path $key]] == 0} {
    return ""
  }
  set arrival [dict get [lindex [dict get $path $key] end] arrival]
  set edge_time [[sta::find_clock $clock] time $edge]
  return [expr {($arrival - $edge_time) * 1e9}]
}

proc figure {value note} {
  if {$value eq ""} {
    return $note
  }
  return [format %.3f $value]
}

# TABLE
set rows {}
set rank 0
foreach path $paths {
  incr rank
  set slack [expr {[dict get $path slack] * 1e9}]
  set launch ""
  set capture ""
  set launch_note "port"
  set capture_note "port"
  # Bounded paths (set_max_delay -ignore_clock_latency) and ideal clocks carry no clock figures.
  if {[dict get $path type] eq "path_delay" || $clocks eq "ideal"} {
    set launch_note "-"
    set capture_note "-"
  } else {
    if {[dict exists $path source_clock]} {
      set launch [latency $path source_clock_path [dict get $path source_clock] [dict get $path source_clock_edge]]
    }
    if {[dict exists $path target_clock]} {
      set capture [latency $path target_clock_path [dict get $path target_clock] [dict get $path target_clock_edge]]
    }
  }
  set skew "-"
  if {$launch ne "" && $capture ne ""} {
    set skew [format %.3f [expr {$capture - $launch}]]
  }
  lappend rows [format "%4d  %7.3f  %-*s  %7s  %7s  %7s" $rank $slack $name_width [shorten [dict get $path startpoint]] \
    [figure $launch $launch_note] [figure $capture $capture_note] $skew]
  lappend rows [format "%4s  %7s  %s" "" "" [shorten [dict get $path endpoint]]]
}

if {$parasitics eq "extracted"} {
  set parasitics_line "extracted, $spef, every loaded driver annotated"
} else {
  set parasitics_line "estimated from placement with the platform's wire RC (setRC.tcl)"
}
if {$clocks eq "propagated"} {
  set notes {
    "Launch and capture are the clock latencies at the launching and capturing clock pins, source latency and"
    "derates included. Skew is capture less launch, before the common-path credit that the slack includes. At an"
    "input port the launch shows 'port', and at an output port the capture is the latency of the register that"
    "the output delay counts from. Paths bounded by set_max_delay -ignore_clock_latency show no clock figures."
  }
} else {
  set notes {"The clocks are ideal, so no clock figures are shown."}
}
set lines [list \
  "WORST [string toupper $check] PATHS, mode $mode, corner $corner ([string map {sg13g2_stdcell_ {}} $cell_lib])" \
  "database    $::env(CHECK_ODB)" \
  "parasitics  $parasitics_line" \
  "clocks      $clocks, [llength $paths] worst endpoints, one path each" \
  "" \
  [format "%4s  %7s  %-*s  %7s  %7s  %7s" rank slack $name_width "startpoint, endpoint below" launch capture skew] \
  [format "%4s  %7s  %-*s  %7s  %7s  %7s" "" (ns) $name_width "" (ns) (ns) (ns)] \
  {*}$rows \
  "" \
  {*}$notes \
  "Names longer than $name_width characters are cut in the middle (...)."]
set text "[join $lines \n]\n\n"

set partial $table.partial
set channel [open $partial w]
puts -nonewline $channel $text
close $channel
file rename -force $partial $table
puts $text
