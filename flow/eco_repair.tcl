# POST-ROUTE REPAIR
# Mends the last setup, hold, slew and capacitance misses on the routed database and reroutes only the nets whose
# pins changed. Writes 6_1_fill.odb of this variant for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# TIMING ON SIGN-OFF PARASITICS
# Sign-off's extraction at both corners shows what is left to mend. The resizer drops a net's extracted wires when
# it changes a cell on it, and then times that net without them, so the extraction is read again after each change
# of cells, before any decision is judged. Resizing moves no wire, so the extracted wires still hold.
set ::spef_dir $::env(ECO_PARASITICS)
proc read_extracted {} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file readable $::spef_dir/$file]} {
      error "no extracted parasitics $::spef_dir/$file: run sign-off's parasitics check on the routed database first"
    }
    read_spef -corner $corner $::spef_dir/$file
  }
}
read_extracted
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
# Resizing reports each changed cell to the global router, so a global route must exist before it, and the
# incremental window opens before the first edit: the router knows only the nets that it saw made inside the
# window. On close_6's third try the window opened after the clock-pin and hold buffers, and 27 of their new nets came
# out of detailed routing without wires.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK-PIN SLEW ON EXTRACTED WIRES
# The tree builder hangs a few lone registers (busy and ready flags, the SRAM read-pending flags, the turn counter)
# directly on long upper nets of the tree. On run close_5 their clock pins saw up to 237 ps at typical against
# 150, while the same nets read well inside the target on the placement estimate. A register clock pin over
# CLOCK_SLEW_TARGET at the slow corner on the extracted wires gets a drive-4 buffer beside it; pins of one net
# within CLOCK_PIN_CLUSTER um of each other share one. The target at slow lies below the typical limit's
# equivalent (turn[0]: 147 ps at typical, 249 ps at slow on close_5), so the margin covers the ratio's spread.
proc clock_pin_repair {target cluster} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $x $y $slew]
  }
  set inserted 0
  dict for {net pins} $by_net {
    set pins [lsort -real -index 1 $pins]
    while {[llength $pins] > 0} {
      set first [lindex $pins 0]
      set group {}
      set rest {}
      foreach pin $pins {
        if {abs([lindex $pin 1] - [lindex $first 1]) <= $cluster && abs([lindex $pin 2] - [lindex $first 2]) <= $cluster} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set pins $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        set sum_x [expr {$sum_x + [lindex $pin 1]}]
        set sum_y [expr {$sum_y + [lindex $pin 2]}]
        puts "clock pin repair: [lindex $pin 0] [format %.3f [lindex $pin 3]] ns on $net"
      }
      set name clkpin_buf_$inserted
      # The names given are bases that the resizer makes unique; the command returns the new buffer.
      set made [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap pin $group { lindex $pin 0 }]] \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name $name -net_name ${name}_net]
      if {[catch {set buffer [sta::sta_to_db_inst $made]}]} {
        set buffer $made
      }
      puts "clock pin repair: [$buffer getName] [[$buffer getMaster] getName] placed at [$buffer getLocation]"
      if {$buffer eq "NULL" || [[$buffer findITerm X] getNet] eq "NULL"} {
        error "clock pin repair: buffer $name was not inserted on $net"
      }
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr inserted
    }
  }
  puts "clock pin repair: $inserted buffers"
  if {$inserted > 64} {
    error "clock pin repair: $inserted buffers; a tree this far off its slew target needs rebuilding, not a patch"
  }
  return $inserted
}

# PORT REGISTERS ON LATE BRANCHES
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival at every corner. A clock-pin
# buffer from above hangs at the far end of a long leaf wire of the lone-register tree, whose driver is slow under
# that wire's load: on close_6 and close_7 seed_ready arrived 0.64 ns after the mean at slow (0.36 ns on close_5,
# before its buffer), and hit_ready 0.45 ns. A port register later than the mean by more than PORT_SKEW_TARGET at
# slow, whose clock pin hangs on such a single-purpose buffer, gets that buffer fed one level higher up the tree,
# through a drive-8 buffer of its own placed beside the tree buffer that it skips, which drives the long wire alone.
proc port_sequential {master} {
  return [regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_)} $master]
}

# Registers that capture from an input port or launch to an output port through logic alone, found by walking the
# netlist from the ports; the clocks, the reset and the scan ports are left out.
proc port_registers {block} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_|clk$|reg_clk$|rst)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getName]]} {
      continue
    }
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[port_sequential [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getName]]} {
      continue
    }
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[port_sequential $master]} {
        if {![string match RM_* $master]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_clock_repair {window} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  set arrivals [dict create]
  foreach pin [get_pins [all_registers -clock clk -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals [[sta::sta_to_db_inst $cell] getName] $arrival
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set ports [port_registers $block]
  puts [format "port clock repair: mean arrival %.3f ns at %d registers; %d port registers" $mean $count [llength $ports]]
  set moved {}
  foreach name $ports {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![dict exists $arrivals $name]} {
      continue
    }
    set arrival [dict get $arrivals $name]
    if {$arrival - $mean <= $window} {
      continue
    }
    set buffer [[net_driver_iterm [$clock_pin getNet]] getInst]
    set tree [net_driver_iterm [[$buffer findITerm A] getNet]]
    set report [format "port clock repair: %s %.3f ns after the mean" $name [expr {$arrival - $mean}]]
    if {![string match clkpin_buf* [$buffer getName]] || $tree eq "" || \
        ![string match sg13g2_buf_* [[[$tree getInst] getMaster] getName]]} {
      puts "$report, not behind a clock-pin buffer on a tree buffer: left"
      continue
    }
    if {[$buffer getName] in $moved} {
      continue
    }
    set tree [$tree getInst]
    set upper [[$tree findITerm A] getNet]
    set pin_a [$buffer findITerm A]
    $pin_a disconnect
    $pin_a connect $upper
    set location [$tree getLocation]
    set made [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
        [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name port_clkbuf -net_name port_clkbuf_net]
    if {[catch {set branch [sta::sta_to_db_inst $made]}]} {
      set branch $made
    }
    if {$branch eq "NULL" || [[$branch findITerm X] getNet] eq "NULL"} {
      error "port clock repair: no branch buffer for [$buffer getName]"
    }
    [[$branch findITerm X] getNet] setSigType CLOCK
    puts "$report: [$buffer getName] now fed from [$upper getName] through [$branch getName] beside [$tree getName]"
    lappend moved [$buffer getName]
  }
  puts "port clock repair: [llength $moved] clock-pin buffers moved up the tree"
  return [llength $moved]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_pins_repaired [clock_pin_repair $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_PIN_CLUSTER)]
if {$clock_pins_repaired > 0} {
  read_extracted
}
if {[port_clock_repair $::env(PORT_SKEW_TARGET)] > 0} {
  read_extracted
}
source $::env(FLOW_DIR)/clock_skew_routed.tcl
clock_skew_routed $block $::env(CLOCK_SKEW_WINDOW_ROUTED) $::env(CLOCK_SKEW_STEP) 6

# RESIZING AND HOLD ON SIGN-OFF PARASITICS
# Resizing changes no net, so it runs on the extracted wires, read again after each pass (see above: on close_5 the
# resizer's own view read +0.31 ns after three resizes, and +0.29 ns once the extraction was read again). On run
# close_2 a drive-1 buffer on a fanout net of 224 fF (extracted) passed repair on the global-route estimate, and
# sign-off found its path 0.38 ns short. Hold buffers also go in here, since the global-route estimate of the gated
# clock tree read hold 0.8 ns worse than extraction on run route_3; their short new nets carry no wire, which errs
# toward more delay margin.
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
  read_extracted
  set wns [sta::worst_slack -max]
  puts "post-route repair: setup pass $pass, worst slack [format %.3f $wns] ns on the extraction"
  if {$wns >= $::env(ECO_SETUP_MARGIN) / 2.0} {
    break
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
read_extracted
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# A pin over its slew or capacitance limit on the extracted wires gets a stronger driver, one drive step at a time.
# On run close_3 an SRAM data pin passed the placement estimate with the repair's margin and missed on extraction.
# Pins within ECO_LIMIT_MARGIN percent of their limit are mended too, because rerouting the touched nets moves
# their neighbours' wires: after the ECO's first round on eco_1, five SRAM data pins that had passed were over.
proc limit_pins {margin} {
  set report $::env(OBJECTS_DIR)/eco_limits.rpt
  set_cmd_units -time ns -capacitance pF -digits 4
  report_check_types -max_slew -max_capacitance -max_count 2000 > $report
  set pins {}
  set rows 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack]} {
      incr rows
      if {$slack < $limit * $margin / 100.0} {
        lappend pins $name
      }
    }
  }
  close $stream
  if {$rows == 0} {
    error "limit repair: no rows read from $report"
  }
  return [lsort -unique $pins]
}

proc limit_violators {} {
  return [limit_pins 0]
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

# A driver with no stronger size (sg13g2_o21ai_1, for one) gets a drive-4 buffer beside it that takes over its
# loads: on close_9 fifteen such pins stayed over the 0.5 ns limit through two rounds, since neither upsizing nor
# the buffering on the placement estimate, where they read under the limit, touched them.
proc limit_buffer {driver} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $driver]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {$net eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set name "limit_buffer_[incr ::limit_buffers]"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name "limit_buffer_[incr ::limit_buffers]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return 1
}

set ::limit_buffers 0
set buffered_nets {}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  if {$round > 0} {
    read_extracted
  }
  foreach name [limit_pins $::env(ECO_LIMIT_MARGIN)] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [stronger_master [get_property $inst ref_name]]
      if {$master ne ""} {
        puts "limit repair: [get_full_name $inst] [get_property $inst ref_name] -> $master for $name"
        replace_cell $inst $master
        incr resized
      } elseif {$net_name ni $buffered_nets && [limit_buffer $driver]} {
        puts "limit repair: [get_full_name $inst] [get_property $inst ref_name] buffered for $name"
        lappend buffered_nets $net_name
        incr resized
      }
    }
  }
  if {$resized == 0} {
    break
  }
}
global_connect
report_check_types -max_slew -max_capacitance -violators

# BUFFERING ON THE PLACEMENT ESTIMATE
# The resizer cannot mix extracted and estimated wires (EST-0104), and nets that it splits or creates have no
# extracted wires. Slew and capacitance misses that upsizing could not mend are therefore buffered on the placement
# estimate, with margins. This runs only when such misses remain on the extraction: on close_5 the phase ran on a
# layout clean on extraction, and its fanout repair put drive-2 buffers (fanout50608, fanout50792) on the turn
# counter's decode, sized for estimated wires, which made the three worst setup paths of the run. Setup is repaired
# on the extraction alone. The global route of the placement estimate stopped repair on route_3 (RSZ-0074, a
# route that reached one of four pins), so the placement estimate is used.
read_extracted
set remaining [limit_violators]
if {[llength $remaining] > 0} {
  puts "post-route repair: [llength $remaining] pins over their limits on the extraction, buffering on the estimate"
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
} else {
  puts "post-route repair: no pin over its limits on the extraction, no buffering on the estimate"
}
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

# DETAILED ROUTE, ANTENNAS, FILL
source $::env(FLOW_DIR)/eco_route_finish.tcl
route_and_mend_antennas
route_missing_nets $block
fill_and_write
