set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

proc stop {reason} {
  puts "REPORT clock_tree FAILED ($reason)"
  exit 1
}

if {![dict exists $corner_libs $corner]} {
  stop "CHECK_CORNER is $corner, not slow, typ or fast"
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  stop "no database: set CHECK_ODB to a readable .odb"
}
set project [file normalize [file join [file dirname [info script]] ..]]

# LIBRARIES, DATABASE, CONSTRAINTS
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    stop "CHECK_SPEF names $::env(CHECK_SPEF), which cannot be read"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_wns > /dev/null

# Drawn length of a routed net: the long side of each wire segment, vias aside.
proc wire_length {wire} {
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  set path [odb::new_dbWirePath]
  set segment [odb::new_dbWirePathShape]
  set length 0
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $segment]} {
      set shape [$segment cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $length
}

# TREE WALK
# Every net reached from the clock ports through buffers, inverters and clock gates. Wire length is the routed
# length where the net has wires, else its half-perimeter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [dict create]
set area 0.0
set routed 0.0
set estimated 0.0
set nets {}
foreach port_name {clk reg_clk} {
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets [list $port_name $net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        set kind [$master getName]
        if {[string match delaybuf_* [$inst getName]]} {
          append kind " (builder's delay buffer)"
        }
        dict incr cells "$port_name $kind"
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set routed [expr {$routed + [wire_length $wire] / double($dbu)}]
    } elseif {[llength $xs] > 1} {
      set estimated [expr {$estimated + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
  }
}
puts [format "TREE %s: %d nets, cell area %.0f um2, wire %.0f um routed and %.0f um estimated (half-perimeter), parasitics %s" \
  $corner [llength $nets] $area $routed $estimated $parasitics]
foreach kind [lsort [dict keys $cells]] {
  puts [format "TREE cells %-48s %6d" $kind [dict get $cells $kind]]
}

# SLEW OF EVERY TREE NET
# The worst transition at any input pin of the net, clock pins and gate inputs included.
set bands [dict create 0.15 0 0.19 0 0.25 0 0.30 0 over 0]
set over {}
foreach entry $nets {
  lassign $entry port_name net
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set band over
  foreach limit {0.15 0.19 0.25 0.30} {
    if {$worst <= $limit} {
      set band $limit
      break
    }
  }
  dict incr bands $band
  if {$band eq "over"} {
    lappend over [list $worst [$net getName] $worst_pin]
  }
}
puts [format "SLEW %s nets of the tree by worst pin slew: to 0.15 ns %d, to 0.19 %d, to 0.25 %d, to 0.30 %d, over 0.30 %d" \
  $corner {*}[dict values $bands]]
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts [format "SLEW %s over 0.30 ns: %.3f ns on %s (at %s)" $corner {*}$entry]
}

# INSERTION BY UNIT
# Arrival at the clock pins of the registers on clk, the SRAMs aside, grouped by the top-level instance.
set pins [get_pins [all_registers -clock clk -edge_triggered -clock_pins]]
set units [dict create]
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]]} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  dict lappend units [lindex [split [get_full_name $cell] .] 0] $value
}
foreach unit [lsort [dict keys $units]] {
  set values [lsort -real [dict get $units $unit]]
  puts [format "INSERTION %s %-16s %5d registers, min %.3f mean %.3f max %.3f ns" $corner $unit [llength $values] \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
