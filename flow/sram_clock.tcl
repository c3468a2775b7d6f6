# EARLY SRAM CLOCK BRANCH
# The SRAMs' address and data hold is 0.92 to 1.00 ns at the slow corner, so their clock pins are driven early, by at
# least 1.0 ns at the slow corner after OCV (specification, Clocks, test and power). pre_cts.tcl took the nine SRAM
# clock gates off the clock net; here they get a branch of their own from the clock port, built once the register
# tree stands:
#
#   clock port -> root buffer at the port -> repeaters -> trunk buffer -> one buffer for each column of SRAMs that
#   share an x position -> the SRAM clock gates, each moved beside its SRAM's clock pin -> SRAM clock pins
#
# Every buffer drives at most five loads and none is stronger than drive 8. The branch has three to five buffer
# stages against the register tree's depth, which gives the early arrival; check_clock_tree.tcl measures it.
if {![info exists ::sram_clock_gates] || [llength $::sram_clock_gates] != 9} {
  error "the SRAM clock gates were not taken off the tree before it was built (pre_cts.tcl)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {$::env(PIN_CHANNEL_ROWS) * $row_height}]
set repeat_distance [expr {round($::env(SRAM_CLOCK_REPEAT_DISTANCE) * $dbu)}]
set column_width [expr {round($::env(SRAM_CLOCK_COLUMN_WIDTH) * $dbu)}]

proc sram_clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the library"
  }
  return $master
}

proc sram_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc sram_clock_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [sram_clock_net $block ${name}_net]
  [$inst findITerm X] connect $output_net
  return $output_net
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set strong [sram_clock_master sg13g2_buf_8]
set column_master [sram_clock_master sg13g2_buf_4]

# ROOT NET
set root_net_name [lsort -unique [lmap entry $::sram_clock_gates { lindex $entry 1 }]]
if {[llength $root_net_name] != 1} {
  error "the SRAM clock gates were on more than one clock net: $root_net_name"
}
set root_net [$block findNet $root_net_name]
set port [$block findBTerm $root_net_name]
if {$root_net eq "NULL" || $port eq "NULL"} {
  error "the SRAM clock gates' net $root_net_name is not a clock port's net"
}

# GATES BESIDE THEIR PINS
# Each gate goes just outside the pin channel, facing its SRAM's clock pin; legalization then moves it to the nearest
# free site.
set gates {}
foreach entry $::sram_clock_gates {
  lassign $entry gate_name - sram_name
  set gate [$block findInst $gate_name]
  set sram [$block findInst $sram_name]
  lassign [center [[$sram findITerm A_CLK] getBBox]] pin_x pin_y
  set sram_box [$sram getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {abs($pin_y - [$sram_box yMin]) < abs($pin_y - [$sram_box yMax])} {
    set y [expr {[$sram_box yMin] - $channel - 2 * $row_height}]
  } else {
    set y [expr {[$sram_box yMax] + $channel + $row_height}]
  }
  set x [expr {$pin_x - $width / 2.0}]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  lappend gates [list $gate [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
}

# COLUMNS
# Gates whose pins lie within SRAM_CLOCK_COLUMN_WIDTH of each other in x share a column buffer.
set gates [lsort -real -index 1 $gates]
set columns {}
set column {}
foreach gate $gates {
  if {[llength $column] > 0 && [lindex $gate 1] - [lindex $column end 1] > $column_width} {
    lappend columns $column
    set column {}
  }
  lappend column $gate
}
lappend columns $column

# Each column's driver point is the mean of its gates; the trunk sits at the mean of the driver points.
set points {}
foreach column $columns {
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $column {
    set sum_x [expr {$sum_x + [lindex $gate 1]}]
    set sum_y [expr {$sum_y + [lindex $gate 2]}]
  }
  lappend points [list [expr {$sum_x / [llength $column]}] [expr {$sum_y / [llength $column]}]]
}
set trunk_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
set trunk_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
if {[llength $columns] > 8} {
  error "[llength $columns] SRAM columns exceed the trunk buffer's fanout limit of 8"
}

# ROOT AND REPEATERS
# The root buffer sits 30 um inside the port, toward the trunk, with repeaters every SRAM_CLOCK_REPEAT_DISTANCE on
# the way.
lassign [center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set inset [expr {30 * $dbu}]
set root_x [expr {min(max($port_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set root_y [expr {min(max($port_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set net [sram_clock_buffer $block $strong sram_clock_root $root_x $root_y $root_net]
set distance [expr {abs($trunk_x - $root_x) + abs($trunk_y - $root_y)}]
set repeaters [expr {int($distance / $repeat_distance)}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set fraction [expr {$i / double($repeaters + 1)}]
  set x [expr {$root_x + $fraction * ($trunk_x - $root_x)}]
  set y [expr {$root_y + $fraction * ($trunk_y - $root_y)}]
  set net [sram_clock_buffer $block $strong sram_clock_repeater_$i $x $y $net]
}
set trunk_net [sram_clock_buffer $block $strong sram_clock_trunk $trunk_x $trunk_y $net]

# COLUMN BUFFERS AND GATES
# Every column gets its buffer, a lone gate too, and a column farther from the trunk than the repeat distance gets
# drive-8 repeaters on the way. On release 1.0 the geometry RAM's gate hung straight on the trunk net, 1.2 mm away,
# and its clock pin saw 0.77 ns at slow.
set index 0
set column_repeaters 0
foreach column $columns point $points {
  lassign $point x y
  set net $trunk_net
  set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  set steps [expr {int($distance / $repeat_distance)}]
  for {set i 1} {$i <= $steps} {incr i} {
    set fraction [expr {$i / double($steps + 1)}]
    set net [sram_clock_buffer $block $strong sram_clock_column_${index}_repeater_$i \
      [expr {$trunk_x + $fraction * ($x - $trunk_x)}] [expr {$trunk_y + $fraction * ($y - $trunk_y)}] $net]
    incr column_repeaters
  }
  set column_net [sram_clock_buffer $block $column_master sram_clock_column_$index $x $y $net]
  incr index
  foreach gate $column {
    [[lindex $gate 0] findITerm CLK] connect $column_net
  }
}
global_connect
puts [format "SRAM clock branch: root at (%.1f, %.1f) um, %d repeaters, trunk at (%.1f, %.1f) um, %d column buffers with %d repeaters, %d gates" \
  [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] $repeaters [expr {$trunk_x / $dbu}] [expr {$trunk_y / $dbu}] \
  $index $column_repeaters [llength $gates]]
