# CLOCK SKEW ON EXTRACTED WIRES
# The tree stage balances the registers of clk on wires estimated from placement, and routing spreads them again:
# on build b11 skew went from 0.584 ns at the tree stage to 0.790 ns on the extraction of the routed layout, the
# long upper nets coming out faster than estimated. Registers more than CLOCK_SKEW_WINDOW_ROUTED before the latest
# are delayed here on sign-off's extraction, in the way of clock_skew.tcl: whole sg13g2_buf_2 stages of
# CLOCK_SKEW_STEP at the highest net whose subtree can take them, or a delayed buffer of their own for registers on
# a mixed net. New nets carry no extracted wire until they are routed; they are short, beside their drivers.
proc routed_sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc routed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc routed_tree_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return ""
}

proc routed_register_arrival {iterm} {
  set inst [$iterm getInst]
  if {[string match RM_* [[$inst getMaster] getName]]} {
    return ""
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {![get_property $pin is_register_clock]} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc routed_span {net} {
  set key [$net getName]
  if {[dict exists $::routed_spans $key]} {
    return [dict get $::routed_spans $key]
  }
  set low ""
  set high ""
  foreach sink [routed_sinks $net] {
    set output [routed_tree_output $sink]
    if {$output ne ""} {
      lassign [routed_span $output] early late
    } else {
      set early [routed_register_arrival $sink]
      set late $early
    }
    if {$early eq ""} {
      continue
    }
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  dict set ::routed_spans $key [list $low $high]
  return [list $low $high]
}

# Names carry on from earlier repair rounds, whose buffers and nets are in the database.
proc routed_name {block} {
  while {1} {
    set name "clock_skew_routed_[incr ::routed_skew_nets]"
    if {[$block findInst ${name}_0] eq "NULL" && [$block findNet ${name}_0_net] eq "NULL" && \
        [$block findNet ${name}_input] eq "NULL"} {
      return $name
    }
  }
}

proc routed_chain {block input stages x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name [routed_name $block]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    $buffer setLocation [expr {round($x) + $stage * 2 * [$master getWidth]}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_${stage}_net]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
  }
  incr ::routed_skew_buffers $stages
  return $input
}

proc routed_walk {block net floor latest step} {
  lassign [routed_span $net] low high
  if {$low eq "" || $low >= $floor} {
    return
  }
  set stages [expr {int(min($floor - $low, $latest - $high) / $step)}]
  set driver [routed_driver $net]
  if {$stages >= 1 && $driver ne ""} {
    # The driver feeds the chain, and the chain's last stage takes over the net.
    lassign [[$driver getInst] getLocation] x y
    set input [odb::dbNet_create $block "[routed_name $block]_input"]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    set output [routed_chain $block $input $stages $x $y]
    set last [routed_driver $output]
    $last disconnect
    $last connect $net
    odb::dbNet_destroy $output
    # The last stage drives the net as its old driver did: the same buffer, or drive 4 behind a gate.
    set master [[[$driver getInst] getMaster] getName]
    replace_cell [get_cells [[$last getInst] getName]] [expr {[string match sg13g2_buf_* $master] ? $master : "sg13g2_buf_4"}]
    return
  }
  set early {}
  foreach sink [routed_sinks $net] {
    set output [routed_tree_output $sink]
    if {$output ne ""} {
      routed_walk $block $output $floor $latest $step
    } else {
      set arrival [routed_register_arrival $sink]
      if {$arrival ne "" && $arrival < $floor - $step / 2.0} {
        lappend early [list $sink [expr {$floor - $arrival}]]
      }
    }
  }
  set stages [expr {[llength $early] > 0 ? int(max($step, [tcl::mathfunc::min {*}[lmap entry $early { lindex $entry 1 }]]) / $step) : 0}]
  if {$stages >= 1 && [llength $early] < [llength [routed_sinks $net]]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $early {
      set box [[[lindex $entry 0] getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
    }
    set output [routed_chain $block $net $stages [expr {$sum_x / [llength $early]}] [expr {$sum_y / [llength $early]}]]
    foreach entry $early {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
  }
}

proc clock_skew_routed {block window step passes} {
  set ::routed_skew_nets 0
  set ::routed_skew_buffers 0
  set root [[$block findBTerm clk] getNet]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ::routed_spans [dict create]
    set added $::routed_skew_buffers
    lassign [routed_span $root] low latest
    routed_walk $block $root [expr {$latest - $window}] $latest $step
    puts [format "clock skew on the extraction: pass %d, registers from %.3f to %.3f ns, %d buffers added" $pass $low \
      $latest [expr {$::routed_skew_buffers - $added}]]
    read_extracted
    if {$::routed_skew_buffers == $added} {
      break
    }
  }
  return $::routed_skew_buffers
}
