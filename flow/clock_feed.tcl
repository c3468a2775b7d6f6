# EARLY FEEDS FOR DEEP GATES
# Under a unit gate, the tree builder treats each lower clock gate (the search, select, column and context-group
# gates of the engine, the hit buffer's counter gates, the hit selector's lane gates, and so on) as one more sink of
# the unit gate's net, so a gate with a deep subtree of its own gets the clock as late as a register there, and every
# other branch is then delayed to match it. Here each lower gate whose registers lie more than FEED_DEEP ns below its
# own clock pin is taken off the builder's net and fed from the top of its parent gate's net instead, by a tree of
# drive-8 repeated lines (recursive halving of the gates, each half fed at its centroid, repeaters every
# TRUNK_SPACING um, groups of at most eight within TRUNK_LEAF_SPAN um on one net), so that the deep subtrees start
# first. Builder buffers left without a sink are deleted. It runs before the trunk (clock_trunk.tcl), which then
# sees the unit gates' new depths; the skew balance (clock_skew.tcl) delays the early branches as before. With
# FEED_REPORT=1 it prints the latest registers and their clock paths afterwards.
# Needs clock_repair.tcl's procs, the SDC read and wires estimated.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::feed_spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
set ::feed_leaf_span [expr {$::env(TRUNK_LEAF_SPAN) * $dbu}]
set ::feed_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::feed_count 0

proc feed_buffer {block x y input} {
  set name clk_feed_$::feed_count
  incr ::feed_count
  set inst [odb::dbInst_create $block $::feed_master $name]
  $inst setLocation [expr {round($x - [$::feed_master getWidth] / 2.0)}] [expr {round($y - [$::feed_master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Latest register arrival below a net, through buffers and gates (the SRAMs aside).
proc feed_latest_below {net} {
  set latest ""
  foreach sink [net_sinks $net] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_* $master] || [string match sg13g2_antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] && [[$sink getMTerm] getName] in {A CLK}} {
      set out ""
      foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set out [$it getNet] } }
      if {$out eq ""} continue
      set a [feed_latest_below $out]
    } else {
      set a [get_property [get_pins "[$inst getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $a]} continue
    }
    if {$a ne "" && ($latest eq "" || $a > $latest)} { set latest $a }
  }
  return $latest
}

# A repeated line from (x0, y0) to a buffer at (x1, y1), L-shaped; returns the net of the buffer at the end.
proc feed_line {block input x0 y0 x1 y1} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {max(1, int(ceil($length / $::feed_spacing)))}]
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
    set net [feed_buffer $block $x $y $net]
  }
  return $net
}

proc feed_centroid {taps} {
  set sx 0.0
  set sy 0.0
  foreach tap $taps {
    set sx [expr {$sx + [lindex $tap 1]}]
    set sy [expr {$sy + [lindex $tap 2]}]
  }
  return [list [expr {$sx / [llength $taps]}] [expr {$sy / [llength $taps]}]]
}

proc feed_span {taps} {
  set xs [lmap tap $taps { lindex $tap 1 }]
  set ys [lmap tap $taps { lindex $tap 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Feeds a group of gates from a buffer at (x, y) driving net: at most eight within the leaf span hang on the net;
# otherwise the group is halved along its longer side and each half gets a line to its centroid.
proc feed_group {block net x y taps} {
  lassign [feed_span $taps] w h
  if {[llength $taps] <= 8 && $w + $h <= $::feed_leaf_span} {
    foreach tap $taps { [lindex $tap 0] connect $net }
    return
  }
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] sink tx ty
    [lindex $taps 0 0] connect [feed_line $block $net $x $y $tx $ty]
    return
  }
  set axis [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -real -index $axis $taps]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [feed_centroid $part] cx cy
    set end [feed_line $block $net $x $y $cx $cy]
    feed_group $block $end $cx $cy $part
  }
}

proc feed_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# The clock gate above a gate's clock pin, through buffers only, or "" under the port.
proc feed_parent {gate} {
  set iterm [$gate findITerm CLK]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[feed_is_gate $inst]} { return $inst }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm A]
  }
}

# The top of a gate's net: its output net, or the output of the one drive-8 buffer beside it that drives all of it.
proc feed_top {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [net_sinks $net]
  if {[llength $sinks] == 1 && [regexp {^sg13g2_buf_8} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    return [[[[lindex $sinks 0] getInst] findITerm X] getNet]
  }
  return $net
}

# GATES TO FEED
set feeds [dict create]
foreach gate [$block getInsts] {
  if {![feed_is_gate $gate]} continue
  set clock [$gate findITerm CLK]
  if {[$clock getNet] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
  set parent [feed_parent $gate]
  if {$parent eq ""} continue
  set arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
  set latest [feed_latest_below [[$gate findITerm GCLK] getNet]]
  if {![string is double -strict $arrival] || $latest eq ""} continue
  set depth [expr {$latest - $arrival}]
  if {$depth <= $::env(FEED_DEEP)} continue
  lassign [inst_center $gate] x y
  dict lappend feeds [$parent getName] [list $clock $x $y $depth]
  puts [format "clock feed: %s under %s, clock at %.3f, depth %.3f ns" [$gate getName] [$parent getName] $arrival $depth]
}

# TEAR DOWN: the gates leave the builder's nets; buffers left without a sink go, up the tree
set pruned 0
dict for {parent taps} $feeds {
  foreach tap $taps {
    set clock [lindex $tap 0]
    set net [$clock getNet]
    $clock disconnect
    while {[llength [net_sinks $net]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      set up [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr pruned
      set net $up
    }
  }
}

# BUILD: from a drive-8 buffer beside the parent, fed by the top of its net
dict for {parent taps} $feeds {
  set inst [$block findInst $parent]
  lassign [inst_center $inst] px py
  set root [feed_buffer $block $px $py [feed_top $inst]]
  lassign [feed_centroid $taps] cx cy
  if {abs($cx - $px) + abs($cy - $py) > $::feed_leaf_span} {
    # a line to the gates' centroid first
    set root [feed_line $block $root $px $py $cx $cy]
    set px $cx
    set py $cy
  }
  feed_group $block $root $px $py $taps
}
global_connect
set over {}
foreach net [clock_tree_nets $block] {
  if {[llength [net_sinks $net]] > 8} { lappend over "[$net getName] [llength [net_sinks $net]]" }
}
puts "clock feed: [tcl::mathop::+ 0 {*}[lmap {k v} $feeds { llength $v }]] gates under [dict size $feeds] parents fed early, $::feed_count feed buffers, $pruned builder buffers removed, nets over 8 sinks: $over"

# LATEST REGISTERS AND THEIR CLOCK PATHS
if {[info exists ::env(FEED_REPORT)] && $::env(FEED_REPORT)} {
  estimate_parasitics -placement
  set pins [get_pins [all_registers -clock clk -edge_triggered -clock_pins]]
  set rows {}
  foreach pin $pins {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set a [get_property $pin arrival_max_rise]
    if {[string is double -strict $a]} { lappend rows [list $a $pin] }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  foreach row [lrange $rows 0 4] {
    lassign $row a pin
    puts [format "clock feed: latest %.3f ns at %s" $a [get_full_name $pin]]
  }
  set iterm [sta::sta_to_db_pin [lindex $rows 0 1]]
  while {1} {
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    set p [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    puts [format "clock feed:   %.3f ns (%5.0f, %5.0f) %-16s %s" [get_property $p arrival_max_rise] [expr {$x / $dbu}] \
      [expr {$y / $dbu}] [[$inst getMaster] getName] [$inst getName]]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} break
    set up [$driver getInst]
    set iterm [$up findITerm [expr {[string match *lgcp* [[$up getMaster] getName]] ? "CLK" : "A"}]]
  }
}
