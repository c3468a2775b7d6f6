# CLOCK TRUNK
# Replaces the tree builder's top of the clk tree, from the clock port down to the first clock gates and the
# ungated registers, by a trunk of drive-8 buffers built here:
#   taps     - every clock-gate clock pin and register clock pin reached from the port through buffers only (the SRAM
#              branch aside);
#   deep     - taps whose registers lie more than TRUNK_DEEP ns below them get a repeated line of their own from the
#              root, so that the deepest subtrees start first;
#   the rest - a tree of repeated lines by recursive bisection of the taps, each half fed at its centroid;
#   lines    - drive-8 repeaters every TRUNK_SPACING um along an L-shaped path.
# The builder's buffers above the taps are deleted. The skew balance then delays the early taps with small buffers.
# Needs clock_repair.tcl's procs, the SDC read and wires estimated.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
set ::trunk_leaf_span [expr {$::env(TRUNK_LEAF_SPAN) * $dbu}]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_8]

proc trunk_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Latest register arrival below a pin's instance, through buffers and gates (the SRAMs aside).
proc trunk_latest_below {net} {
  set latest ""
  foreach sink [net_sinks $net] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_* $master] || [string match sg13g2_antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] && [[$sink getMTerm] getName] in {A CLK}} {
      set out ""
      foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set out [$it getNet] } }
      if {$out eq ""} continue
      set a [trunk_latest_below $out]
    } else {
      set a [get_property [get_pins "[$inst getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $a]} continue
    }
    if {$a ne "" && ($latest eq "" || $a > $latest)} { set latest $a }
  }
  return $latest
}

# TAPS AND THE BUILDER'S TOP
set port_net [[$block findBTerm clk] getNet]
set taps {}
set top_buffers {}
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach sink [net_sinks $net] {
    set inst [$sink getInst]
    if {[string match sram_clock_* [$inst getName]]} continue
    if {[trunk_is_buffer $inst]} {
      lappend top_buffers $inst
      lappend queue [[$inst findITerm X] getNet]
    } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      set pin [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {[regexp {lgcp} [[$inst getMaster] getName]]} {
        set depth [expr {[trunk_latest_below [[$inst findITerm GCLK] getNet]] - $arrival}]
      } else {
        set depth 0.0
      }
      lassign [inst_center $inst] x y
      lappend taps [list $sink $x $y $depth]
    }
  }
}
puts "clock trunk: [llength $taps] taps, [llength $top_buffers] builder buffers above them"
foreach tap [lsort -real -decreasing -index 3 $taps] {
  if {[lindex $tap 3] > 0.5} {
    puts [format "clock trunk: tap %s depth %.3f ns" [[[lindex $tap 0] getInst] getName] [lindex $tap 3]]
  }
}

# TEAR DOWN
foreach tap $taps { [lindex $tap 0] disconnect }
foreach inst $top_buffers {
  set out [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
  }
}

# BUILD
set ::trunk_count 0
proc trunk_buffer {block x y input} {
  set name clk_trunk_$::trunk_count
  incr ::trunk_count
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {round($x - [$::trunk_master getWidth] / 2.0)}] [expr {round($y - [$::trunk_master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# A repeated line from (x0, y0) to a buffer at (x1, y1); returns the net of the buffer at the end.
proc trunk_line {block input x0 y0 x1 y1} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input
  for {set i 1} {$i <= $steps} {incr i} {
    set d [expr {$length * $i / double($steps)}]
    if {$d <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$d : $d)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]
    }
    set net [trunk_buffer $block $x $y $net]
  }
  return $net
}

proc trunk_centroid {taps} {
  set sx 0.0
  set sy 0.0
  foreach tap $taps {
    set sx [expr {$sx + [lindex $tap 1]}]
    set sy [expr {$sy + [lindex $tap 2]}]
  }
  return [list [expr {$sx / [llength $taps]}] [expr {$sy / [llength $taps]}]]
}

proc trunk_span {taps} {
  set xs [lmap tap $taps { lindex $tap 1 }]
  set ys [lmap tap $taps { lindex $tap 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Feeds a group of taps from a buffer at (x, y) driving net: taps within the leaf span, at most eight, hang on the
# net; otherwise the group is halved along its longer side and each half gets a line to its centroid.
proc trunk_group {block net x y taps} {
  lassign [trunk_span $taps] w h
  if {[llength $taps] <= 8 && $w + $h <= $::trunk_leaf_span} {
    foreach tap $taps { [lindex $tap 0] connect $net }
    return
  }
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] sink tx ty
    set end [trunk_line $block $net $x $y $tx $ty]
    $sink connect $end
    return
  }
  set axis [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -real -index $axis $taps]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [trunk_centroid $part] cx cy
    set end [trunk_line $block $net $x $y $cx $cy]
    trunk_group $block $end $cx $cy $part
  }
}

set port [$block findBTerm clk]
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$box xMin], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
set root_y [expr {min(max([$box yMin], [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
set root_net [trunk_buffer $block $root_x $root_y $port_net]
set deep [lmap tap $taps { expr {[lindex $tap 3] > $::env(TRUNK_DEEP) ? $tap : [continue]} }]
set rest [lmap tap $taps { expr {[lindex $tap 3] > $::env(TRUNK_DEEP) ? [continue] : $tap} }]
foreach tap $deep {
  lassign $tap sink tx ty
  set end [trunk_line $block $root_net $root_x $root_y $tx $ty]
  $sink connect $end
}
if {[llength $rest]} {
  # the other taps are fed from a buffer beside the root
  set rest_net [trunk_buffer $block $root_x $root_y $root_net]
  trunk_group $block $rest_net $root_x $root_y $rest
}
global_connect
set over {}
foreach net [clock_tree_nets $block] {
  if {[llength [net_sinks $net]] > 8} { lappend over "[$net getName] [llength [net_sinks $net]]" }
}
puts "clock trunk: [llength $deep] deep taps on lines of their own, $::trunk_count trunk buffers, nets over 8 sinks: $over"
