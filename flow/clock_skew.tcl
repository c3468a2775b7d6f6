# CLOCK SKEW BALANCE
# Once slew is mended and the leaves are sized, the registers of clk spread over about 1.2 ns at the slow corner:
# branches that the builder balanced against a slow gate got a drive-8 driver, and the builder's balance overshoots.
# Registers that arrive more than CLOCK_SKEW_WINDOW before the latest register are delayed at the highest net of
# the tree whose whole subtree can take the delay without passing the latest arrival, by small buffers beside the
# net's driver, one for each whole CLOCK_SKEW_STEP of delay. Passes repeat on freshly estimated wires until none
# adds a buffer. Late branches are handled before, by clock_balance.tcl. Needs clock_repair.tcl's procs.
proc skew_tree_cell {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] && \
    [[$iterm getMTerm] getName] in {A CLK}}]
}

proc skew_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Earliest and latest register arrival below a net, the SRAMs aside.
proc skew_span {net} {
  set key [$net getName]
  if {[dict exists $::skew_spans $key]} {
    return [dict get $::skew_spans $key]
  }
  set low ""
  set high ""
  foreach sink [net_sinks $net] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_* $master] || [string match sg13g2_antenna* $master]} {
      continue
    }
    if {[skew_tree_cell $sink]} {
      set output [skew_output $inst]
      if {$output eq ""} {
        continue
      }
      lassign [skew_span $output] early late
    } else {
      set pin [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set early [get_property $pin arrival_max_rise]
      if {![string is double -strict $early]} {
        error "clock skew balance: no arrival at [get_full_name $pin]"
      }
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
  dict set ::skew_spans $key [list $low $high]
  return [list $low $high]
}

# Stages of sg13g2_buf_2 between the net's driver and its sinks; the last stage is sg13g2_buf_8 behind a drive-8
# driver and sg13g2_buf_4 behind anything weaker, so that the net keeps its drive.
proc skew_delay {block net stages} {
  set driver [net_driver $net]
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set last [expr {[[$inst getMaster] getName] eq "sg13g2_buf_8" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set name "clock_skew_$::skew_nets"
  set input [odb::dbNet_create $block ${name}_net]
  $input setSigType CLOCK
  $driver disconnect
  $driver connect $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master [[ord::get_db] findMaster [expr {$stage == $stages - 1 ? $last : "sg13g2_buf_2"}]]
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    $buffer setLocation [expr {$x + ($stage + 1) * 2 * [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$stage == $stages - 1} {
      [$buffer findITerm X] connect $net
    } else {
      set input [odb::dbNet_create $block ${name}_${stage}_net]
      $input setSigType CLOCK
      [$buffer findITerm X] connect $input
    }
  }
  incr ::skew_nets
  incr ::skew_buffers $stages
}

proc skew_walk {block net floor latest step} {
  lassign [skew_span $net] low high
  if {$low eq "" || $low >= $floor} {
    return
  }
  # Only whole stages that fit under the latest arrival are added, so that the latest never moves.
  set stages [expr {int(min($floor - $low, $latest - $high) / $step)}]
  if {$stages >= 1 && [net_driver $net] ne ""} {
    skew_delay $block $net $stages
    return
  }
  # Registers that hang straight on this net, beside subtrees that cannot take the delay, get a delayed buffer of
  # their own beside them.
  set early {}
  foreach sink [net_sinks $net] {
    if {[skew_tree_cell $sink]} {
      set output [skew_output [$sink getInst]]
      if {$output ne ""} {
        skew_walk $block $output $floor $latest $step
      }
    } elseif {![string match RM_* [[[$sink getInst] getMaster] getName]]} {
      set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {[get_property $pin is_register_clock] && [get_property $pin arrival_max_rise] < $floor - $step / 2.0} {
        lappend early [list $sink [expr {$floor - [get_property $pin arrival_max_rise]}]]
      }
    }
  }
  if {[llength $early] > 0 && [llength $early] < [llength [net_sinks $net]]} {
    set delay [expr {max($step, [tcl::mathfunc::min {*}[lmap entry $early { lindex $entry 1 }]])}]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $early {
      lassign [inst_center [[lindex $entry 0] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "clock_skew_$::skew_nets"
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set input $net
    set stages [expr {int($delay / $step)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${name}_$stage]
      $buffer setLocation [expr {round($sum_x / [llength $early]) + $stage * 2 * [$master getWidth]}] \
        [expr {round($sum_y / [llength $early])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set input [odb::dbNet_create $block ${name}_${stage}_net]
      $input setSigType CLOCK
      [$buffer findITerm X] connect $input
    }
    foreach entry $early {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $input
    }
    incr ::skew_nets
    incr ::skew_buffers $stages
  }
}

proc clock_skew_balance {block passes} {
  set root [[$block findBTerm clk] getNet]
  set before $::skew_buffers
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ::skew_spans [dict create]
    set added $::skew_buffers
    lassign [skew_span $root] low latest
    skew_walk $block $root [expr {$latest - $::env(CLOCK_SKEW_WINDOW)}] $latest $::env(CLOCK_SKEW_STEP)
    puts [format "clock skew balance: pass %d, registers from %.3f to %.3f ns, %d buffers added" $pass $low $latest \
      [expr {$::skew_buffers - $added}]]
    global_connect
    estimate_parasitics -placement
    if {$::skew_buffers == $added} {
      break
    }
  }
  puts "clock skew balance: [expr {$::skew_buffers - $before}] buffers added"
}

set ::skew_nets 0
set ::skew_buffers 0
clock_skew_balance $block 12
