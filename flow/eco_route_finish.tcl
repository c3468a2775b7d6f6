# DETAILED ROUTE, ANTENNAS AND FILL OF THE POST-ROUTE REPAIR
# Sourced by flow/eco_repair.tcl after the incremental global route, and by flow/eco_resume.tcl to finish a
# repaired database that was written with unrouted nets.

proc route_and_mend_antennas {} {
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
}

# NETS LEFT WITHOUT WIRES
# A net of two or more pins without a wire has no guide from the incremental global route (on close_6's third try,
# 27 nets of the clock-pin and hold buffers made before the window opened). A full global route then gives
# every net its guides; the detailed router keeps the wires that exist and routes the rest. Any net still without a
# wire stops the repair, after the database is written for a look.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

proc route_missing_nets {block} {
  set missing [unrouted_nets $block]
  if {[llength $missing] > 0} {
    puts "post-route repair: [llength $missing] nets without wires:\
      [lmap net [lrange $missing 0 39] { $net getName }]"
    global_route
    route_and_mend_antennas
    set missing [unrouted_nets $block]
  }
  if {[llength $missing] > 0 || ![design_is_routed]} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_unrouted.odb
    error "the repaired design has unrouted nets: [lmap net [lrange $missing 0 19] { $net getName }]"
  }
}

# FILL AND SUPPLIES
proc fill_and_write {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
