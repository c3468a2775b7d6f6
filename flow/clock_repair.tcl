# CLOCK NET FANOUT AND SLEW
# The tree builder leaves some subtree roots with 16 or 32 sinks, against the kit's fanout limit of 8 on clocks
# too, and some long leaf nets whose clock pins see more than 150 ps at the typical corner. Here a net of the tree
# with more than eight sinks gets a copy of its driving buffer beside the farther half of them, until none has more.
# Then each buffer whose sinks see more slew than CLOCK_SLEW_TARGET at the slow corner is made one step stronger.
# Nets are found by tracing the tree from the clock ports through buffers, inverters and clock gates.
set block [ord::get_db_block]

proc clock_tree_nets {block} {
  set nets {}
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] && \
          [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# FANOUT
set split 0
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  foreach net [clock_tree_nets $block] {
    set sinks [net_sinks $net]
    set driver [net_driver $net]
    if {[llength $sinks] <= 8 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "clock repair: [$net getName] has [llength $sinks] sinks behind [$master getName], left alone"
      continue
    }

    # The sinks are split across the longer side of their box, and the copy drives the half away from the driver.
    set points [lmap sink $sinks { concat [list $sink] [inst_center [$sink getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    lassign [inst_center $inst] driver_x driver_y
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    set low [expr {[lindex $first 0 $axis] + [lindex $first end $axis]}]
    set high [expr {[lindex $second 0 $axis] + [lindex $second end $axis]}]
    set here [expr {2 * ($axis == 1 ? $driver_x : $driver_y)}]
    set moved [expr {abs($low - $here) > abs($high - $here) ? $first : $second}]

    set input_net [[$inst findITerm A] getNet]
    set name [$inst getName]_split_$split
    set copy [odb::dbInst_create $block $master $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $moved {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    $copy setLocation [expr {round($sum_x / [llength $moved] - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / [llength $moved] - [$master getHeight] / 2.0)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach point $moved {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $copy_net
    }
    incr split
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
global_connect
set over {}
foreach net [clock_tree_nets $block] {
  if {[llength [net_sinks $net]] > 8} {
    lappend over "[$net getName] [llength [net_sinks $net]]"
  }
}
puts "clock repair: $split buffers copied, nets over 8 sinks: [llength $over] $over"

# SLEW
# Called once the SDC is read and wires are estimated.
proc clock_slew_repair {block target} {
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach net [clock_tree_nets $block] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> drive] || $drive >= 8} {
        continue
      }
      set worst 0.0
      foreach sink [net_sinks $net] {
        set slew [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $target} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_[expr {$drive * 2}]
        incr changed
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock repair: $resized clock buffers made stronger for slew"
}
