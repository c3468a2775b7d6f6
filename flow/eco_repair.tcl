# POST-ROUTE REPAIR
# Mends the last setup, hold, slew and capacitance misses on the routed database and reroutes only the nets whose
# pins changed. Writes 6_1_fill.odb of this variant for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# TIMING ON SIGN-OFF PARASITICS
# Sign-off's extraction at both corners shows what is left to mend.
set spef_dir $::env(ECO_PARASITICS)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file readable $spef_dir/$file]} {
    error "no extracted parasitics $spef_dir/$file: run sign-off's parasitics check on the routed database first"
  }
  read_spef -corner $corner $spef_dir/$file
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# NET SIGNATURES
# Each net is recorded with its pins, and each pin with its cell's master and place, to find what repair touched.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
set before [net_signatures $block]

# GLOBAL ROUTE
# Resizing reports each changed cell to the global router, so a global route must exist before it.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
set_dont_use $::env(DONT_USE_CELLS)

# RESIZING AND HOLD ON SIGN-OFF PARASITICS
# Resizing changes no net, so it runs on the extracted wires. On run close_2 a drive-1 buffer on a fanout net of
# 224 fF (extracted) passed repair on the global-route estimate, and sign-off found its path 0.38 ns short. Hold
# buffers also go in here, since the global-route estimate of the gated clock tree read hold 0.8 ns worse than
# extraction on run route_3; their short new nets carry no wire, which errs toward more delay margin.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# A pin over its slew or capacitance limit on the extracted wires gets a stronger driver, one drive step at a time.
# On run close_3 an SRAM data pin passed the placement estimate with the repair's margin and missed on extraction.
proc limit_violators {} {
  set report $::env(OBJECTS_DIR)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc stronger_master {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name -> stem drive]} {
    return ""
  }
  foreach step {2 4 8} {
    set candidate ${stem}_[expr {$drive * $step}]
    if {$candidate in $::env(DONT_USE_CELLS)} {
      continue
    }
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [stronger_master [get_property $inst ref_name]]
      if {$master ne ""} {
        puts "limit repair: [get_full_name $inst] [get_property $inst ref_name] -> $master for $name"
        replace_cell $inst $master
        incr resized
      }
    }
  }
  if {$resized == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -violators

# BUFFERING ON THE PLACEMENT ESTIMATE
# The resizer cannot mix extracted and estimated wires (EST-0104), and nets that it splits or creates have no
# extracted wires. Slew, capacitance and the remaining setup buffering therefore run on an estimate, with margins.
# The global-route estimate stopped repair on route_3 (RSZ-0074, a route that reached one of four pins), so the
# placement estimate is used.
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose

# WIRES OF TOUCHED NETS
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "post-route repair: $touched nets touched"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the repaired design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
