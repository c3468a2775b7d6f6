# CLOCK BALANCE BY HAND
# The tree builder balances the gated branches with chains of delay buffers, and overshoots: on a trial tree the
# root registers, the port banks and the SRAM capture banks arrived 0.3 to 0.5 ns after the mean of all registers,
# behind chains of up to 34 buffers, which put the port registers at the edge of their 0.5 ns window and delayed the
# busy flags that enable the bank gates. Here each branch that hangs from such a chain (a clock gate or a tree
# buffer) and whose registers arrive later than the mean by more than CLOCK_BALANCE_TOLERANCE is connected higher
# up its chain, skipping as many delay buffers as that lateness allows, and delay buffers left without a load are
# removed. Two passes, each on freshly estimated wires. Needs the SDC read and wires estimated, and clock_repair.tcl's
# procs.
proc balance_arrival {inst_name pin_name} {
  set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock balance: no arrival at $inst_name/$pin_name"
  }
  return $value
}

proc balance_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach sink [net_sinks $net] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![string match RM_* $master]} {
        lappend registers [list [$inst getName] [[$sink getMTerm] getName]]
      }
    }
  }
  return $registers
}

proc balance_mean {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [balance_arrival {*}$register]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc balance_pass {block mean tolerance} {
  set cut 0
  set removed 0
  foreach name [lmap inst [$block getInsts] { $inst getName }] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match delaybuf_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set anchor [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set anchor [$inst findITerm A]
      set output [$inst findITerm X]
    } else {
      continue
    }
    if {[$anchor getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$anchor getNet]]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set registers [balance_registers [$output getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set late [expr {[balance_mean $registers] - $mean - $tolerance}]
    if {$late <= 0} {
      continue
    }

    # Delay buffers above the anchor, nearest first, as far as the lateness allows. A net that would take the
    # anchor past eight sinks is passed over.
    set anchor_arrival [balance_arrival $name [[$anchor getMTerm] getName]]
    set target ""
    set net [$anchor getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set above [[$buffer findITerm A] getNet]
      if {$above eq "NULL" || $anchor_arrival - [balance_arrival [$buffer getName] A] > $late} {
        break
      }
      if {[llength [net_sinks $above]] < 8} {
        set target $above
      }
      set net $above
    }
    if {$target eq ""} {
      continue
    }

    # Delay buffers left without a load are removed, up the chain.
    set old_net [$anchor getNet]
    $anchor disconnect
    $anchor connect $target
    while {[llength [net_sinks $old_net]] == 0} {
      set buffer [[net_driver $old_net] getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      incr removed
      if {$above eq $target} {
        break
      }
      set old_net $above
    }
    incr cut
  }
  puts "clock balance: $cut branches moved up their delay chains, $removed delay buffers removed"
  return $cut
}

set balance_pins [get_pins [all_registers -clock clk -edge_triggered -clock_pins]]
set balance_pins [lmap pin $balance_pins { expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin} }]
set balance_total 0.0
foreach pin $balance_pins {
  set balance_total [expr {$balance_total + [get_property $pin arrival_max_rise]}]
}
set balance_target [expr {$balance_total / [llength $balance_pins]}]
puts [format "clock balance: mean register arrival %.3f ns" $balance_target]
for {set pass 0} {$pass < 2} {incr pass} {
  if {[balance_pass $block $balance_target $::env(CLOCK_BALANCE_TOLERANCE)] == 0} {
    break
  }
  estimate_parasitics -placement
}
