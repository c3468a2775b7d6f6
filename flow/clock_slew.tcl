# TREE NET SLEW
# The tree builder leaves some nets of the tree far over the clock slew target: the clock port (a drive-2 source in
# the SDC) drives the builder's first buffer 650 um away, a clock gate (drive 1) drives its subtree's root buffer at
# the centre of the subtree's sinks, up to 790 um away, and a few lone registers hang on long upper nets. Each clock
# port gets a drive-8 buffer at the pin, a gate whose net misses CLOCK_NET_SLEW at the slow corner gets a drive-8
# buffer beside it, and a buffer whose net misses it is copied beside the farther half of its sinks. Needs
# clock_repair.tcl's procs, the SDC and estimated wires.
proc slew_worst {net} {
  set worst 0.0
  foreach sink [net_sinks $net] {
    set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc slew_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc slew_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slew_target $::env(CLOCK_NET_SLEW)

# ROOT BUFFERS AT THE PORTS
foreach port_name {clk reg_clk} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 30 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 30 * $dbu)}]
  set root [slew_buffer $block sg13g2_buf_8 ${port_name}_root_buffer $x $y]
  set root_net [slew_new_net $block ${port_name}_root_net]
  foreach sink [net_sinks $port_net] {
    if {[[$sink getInst] getName] ne "sram_clock_root"} {
      $sink disconnect
      $sink connect $root_net
    }
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
}
estimate_parasitics -placement

# GATE DRIVERS AND COPIES
# The SRAM branch is built to its own plan and left alone. New buffers are legalized before the nets are judged,
# because a copy beside a macro's halo can land far from where it was put.
proc tree_net_slew_repair {block target passes} {
  set gate_drivers 0
  set copies 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach net [clock_tree_nets $block] {
      set driver [net_driver $net]
      if {$driver eq "" || [string match sram_clock_* [[$driver getInst] getName]] || [slew_worst $net] <= $target} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set sinks [net_sinks $net]
      if {[string match sg13g2_*lgcp_* $master]} {
        lassign [$inst getLocation] x y
        set buffer [slew_buffer $block sg13g2_buf_8 [$inst getName]_driver [expr {$x + [[$inst getMaster] getWidth]}] $y]
        set input [slew_new_net $block [$inst getName]_driver_net]
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        incr gate_drivers
        incr changed
      } elseif {[string match sg13g2_buf_* $master]} {
        lassign [inst_center $inst] driver_x driver_y
        set points {}
        foreach sink $sinks {
          lassign [inst_center [$sink getInst]] x y
          lappend points [list $sink [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
        set far [lrange [lsort -real -index 1 $points] [expr {[llength $points] / 2}] end]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $far {
          set sum_x [expr {$sum_x + [lindex $point 2]}]
          set sum_y [expr {$sum_y + [lindex $point 3]}]
        }
        # A lone far sink is reached by a repeater halfway, since a copy beside it would leave the long wire as it was.
        set copy_x [expr {$sum_x / [llength $far]}]
        set copy_y [expr {$sum_y / [llength $far]}]
        if {[llength $far] == 1} {
          set copy_x [expr {($copy_x + $driver_x) / 2.0}]
          set copy_y [expr {($copy_y + $driver_y) / 2.0}]
        }
        set name "[$inst getName]_slew_[incr ::slew_copies]"
        set copy [slew_buffer $block $master $name $copy_x $copy_y]
        set copy_net [slew_new_net $block ${name}_net]
        # The copy shares its original's input only where a buffer drives that net and has room for one more
        # load. Behind a port, a gate or a full net it repeats the net instead: a copy of a port's root buffer
        # hung on the port's own net gave that net 0.48 ns and split the whole tree in two.
        set parent [[$inst findITerm A] getNet]
        set parent_driver [net_driver $parent]
        if {[llength $sinks] == 1 || [llength [net_sinks $parent]] >= 8 || $parent_driver eq "" || \
            ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
          set parent $net
        }
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $copy_net
        foreach point $far {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $copy_net
        }
        incr copies
        incr changed
      }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    if {$changed == 0} {
      break
    }
  }
  set missed [lmap net [clock_tree_nets $block] { expr {[slew_worst $net] > $target ? [$net getName] : [continue]} }]
  puts "tree net slew: $gate_drivers gate drivers, $copies buffers copied, [llength $missed] nets still over $target ns:\
    [lrange $missed 0 9]"
}

set ::slew_copies 0
tree_net_slew_repair $block $::env(CLOCK_NET_SLEW) 6
