# TREE BUFFER SIZING
# The builder drives every net of the tree with sg13g2_buf_8, its delay chains too, and each buffer toggles with its
# registers. A leaf buffer is set to the smallest drive whose registers still see at most CLOCK_LEAF_SLEW at the
# slow corner, and a buffer inside a chain, whose one load is the next buffer of the chain close beside it, becomes
# sg13g2_buf_2. Buffers that drive wires into the tree keep their size, since a weaker one there slows the edge at
# every buffer below it. The SRAM branch and the port buffers keep their own sizes. Needs clock_slew.tcl's procs.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set chain_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set chosen_sizes [dict create]
foreach net [clock_tree_nets $block] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sizes $master] < 1 || [string match sram_clock_* [$inst getName]] || \
      [string match *_root_buffer [$inst getName]]} {
    continue
  }
  set sinks [net_sinks $net]
  set tree_sinks [lmap sink $sinks { expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} \
    [[[$sink getInst] getMaster] getName]] ? $sink : [continue]} }]
  if {[llength $tree_sinks] == 0} {
    set target $::env(CLOCK_LEAF_SLEW)
  } elseif {[llength $sinks] == 1 && [string match sg13g2_buf_* [[[$sinks getInst] getMaster] getName]]} {
    lassign [inst_center $inst] x y
    lassign [inst_center [$sinks getInst]] next_x next_y
    if {abs($x - $next_x) + abs($y - $next_y) > $chain_reach} {
      continue
    }
    set target $::env(CLOCK_INNER_SLEW)
  } else {
    continue
  }
  set chosen $master
  foreach size [lrange $sizes 1 [expr {[lsearch -exact $sizes $master] - 1}]] {
    replace_cell [get_cells [$inst getName]] $size
    if {[slew_worst $net] <= $target} {
      set chosen $size
      break
    }
  }
  if {[[$inst getMaster] getName] ne $chosen} {
    replace_cell [get_cells [$inst getName]] $chosen
  }
  dict incr chosen_sizes "$master to $chosen"
}
estimate_parasitics -placement
puts "tree buffer sizing: [dict get $chosen_sizes]"
