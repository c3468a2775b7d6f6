source [file join [file dirname [file normalize [info script]]] .. flow macros.tcl]

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

foreach name {CHECK_ODB TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_CHANNEL_ROWS MACRO_STRIP_GAP} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set: run this check through the flow's make"
    exit 1
  }
}
set floorplan_odb [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
foreach path [list $::env(CHECK_ODB) $floorplan_odb] {
  if {![file readable $path]} {
    puts "FAIL $path cannot be read"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]

# FLOW SETTINGS
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal2 to Metal5)"
set top_shapes 0
set top_layer [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
    incr top_shapes
  }
}
verdict [expr {$top_shapes == 0}] "TopMetal2 holds no shape of the block ($top_shapes found)"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] "every supply pin is connected ([llength $floating] open [lrange $floating 0 2])"

# OUTLINE AND UTILIZATION
# Utilization is taken at the floorplan, from the scan-inserted netlist and the macros, within 3 points of the target.
set aspect [expr {double(max($core_width, $core_height)) / min($core_width, $core_height)}]
verdict [expr {$aspect <= 1.6}] "core [microns $core_width] x [microns $core_height] um, aspect [format %.3f $aspect] (at most 1.6)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set used 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / (double($core_width) * $core_height)}]
verdict [expr {abs($utilization - $::env(TARGET_UTILIZATION)) <= 3.0}] \
  "utilization at the floorplan [format %.1f $utilization]% (target $::env(TARGET_UTILIZATION)% within 3 points)"

# MACROS
# Bank 0 runs west to east along the north edge in R0, bank 1 under its partner in MX along the south edge, 20 um
# apart from the west edge. The geometry RAM stands in R0 against the east edge, in the upper half of the band.
# Every macro faces its signal pins to the band.
if {[catch {
  set hit_buffers [hit_buffer_macros $block]
  set geometry_ram [geometry_ram_macro $block]
} message]} {
  verdict 0 "macros: $message"
  puts "FAIL [expr {$failures}] checks missed"
  exit 1
}
set grid [expr {round([$tech getManufacturingGrid])}]
set gap [expr {round($::env(MACRO_STRIP_GAP) * 1000)}]
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    lappend sides [expr {[$pin yMin] == [$box yMin] ? "south" : [$pin yMax] == [$box yMax] ? "north" : "other"}]
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}
foreach inst [concat [dict values $hit_buffers] $geometry_ram] {
  set box [$inst getBBox]
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] fixed on the manufacturing grid"
}
set strip_right 0
foreach layer {0 1 2 3} {
  set north [dict get $hit_buffers $layer,0]
  set south [dict get $hit_buffers $layer,1]
  set north_box [$north getBBox]
  set south_box [$south getBBox]
  set x [expr {[$core xMin] + $layer * ([$north_box getDX] + $gap)}]
  verdict [expr {[$north getOrient] eq "R0" && [$north_box xMin] == $x && [$north_box yMax] == [$core yMax]
                 && [pin_side $north] eq "south"}] \
    "layer $layer bank 0 at ([microns [$north_box xMin]], [microns [$north_box yMin]]) [$north getOrient], pins [pin_side $north]"
  verdict [expr {[$south getOrient] eq "MX" && [$south_box xMin] == $x && [$south_box yMin] == [$core yMin]
                 && [pin_side $south] eq "north"}] \
    "layer $layer bank 1 at ([microns [$south_box xMin]], [microns [$south_box yMin]]) [$south getOrient], pins [pin_side $south]"
  set strip_right [expr {max($strip_right, [$north_box xMax], [$south_box xMax])}]
  set strip_height [$north_box getDY]
}
set opening [expr {[$core xMax] - $strip_right}]
verdict [expr {$opening >= 200000}] "east openings beside the strips [microns $opening] um (about 250 um)"
set band_bottom [expr {[$core yMin] + $strip_height}]
set band_top [expr {[$core yMax] - $strip_height}]
set geometry_box [$geometry_ram getBBox]
verdict [expr {[$geometry_ram getOrient] eq "R0" && [$geometry_box xMax] == [$core xMax]
               && [$geometry_box yMin] >= ($band_bottom + $band_top) / 2 && [$geometry_box yMax] <= $band_top
               && [pin_side $geometry_ram] eq "south"}] \
  "geometry RAM at ([microns [$geometry_box xMin]], [microns [$geometry_box yMin]]) [$geometry_ram getOrient], pins [pin_side $geometry_ram]"

# KEEP-OUTS
# The pin channels and the gaps inside the strips hold no standard cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {$::env(PIN_CHANNEL_ROWS) * $row_height}]
set keepouts [list \
  "north pin channel" [list [$core xMin] [expr {$band_top - $channel}] $strip_right $band_top] \
  "south pin channel" [list [$core xMin] $band_bottom $strip_right [expr {$band_bottom + $channel}]] \
  "geometry RAM pin channel" [list [$geometry_box xMin] [expr {[$geometry_box yMin] - $channel}] [$geometry_box xMax] [$geometry_box yMin]]]
foreach layer {0 1 2} {
  set left [[[dict get $hit_buffers $layer,0] getBBox] xMax]
  lappend keepouts "north gap $layer" [list $left $band_top [expr {$left + $gap}] [$core yMax]]
  lappend keepouts "south gap $layer" [list $left [$core yMin] [expr {$left + $gap}] $band_bottom]
}
foreach {name area} $keepouts {
  lassign $area left bottom right top
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] "$name ([microns [expr {$top - $bottom}]] um) holds [llength $intruders] cells [lrange $intruders 0 2]"
}

# PIN SIDES
# Seed pins stand in the north opening, register-port and test pins in the south opening, hit pins about the middle
# of the west edge, and ROI, clk and rst_n pins on the east edge below the geometry RAM.
set die [$block getDieArea]
set placed_sides [dict create]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    verdict 0 "$name has no pin"
    continue
  }
  set box [$box getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -regexp -- $name {
    {^seed_} { set ok [expr {[$box yMax] == [$die yMax] && $x > $strip_right}]; set side "north opening" }
    {^(reg_|scan_|test_mode)} { set ok [expr {[$box yMin] == [$die yMin] && $x > $strip_right}]; set side "south opening" }
    {^hit_} { set ok [expr {[$box xMin] == [$die xMin] && abs($y - $middle) < 200000}]; set side "west edge middle" }
    {^(roi_|clk$|rst_n$)} { set ok [expr {[$box xMax] == [$die xMax] && $y < [$geometry_box yMin] && $y > $band_bottom}]; set side "east edge below the geometry RAM" }
    default { set ok 0; set side "no side in the plan" }
  }
  if {!$ok} {
    verdict 0 "$name at ([microns $x], [microns $y]) is not in the $side"
  }
  dict incr placed_sides $side
}
dict for {side count} $placed_sides {
  puts "INFO $count pins checked for the $side"
}
verdict [expr {[dict size $placed_sides] == 4}] "every port group has its side"

# SCAN CHAINS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. Each runs from scan_in[N] through scan flops, by SCD and Q
# (buffers allowed), to scan_out[N]. Every flop is a scan flop on exactly one chain. A flop whose Q feeds only the
# D of one flop on the same clock, such as a synchronizer's first stage, is followed on its chain by that flop and
# never ends a chain.
proc clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [lsearch -inline -all -not [lmap candidate [$net getITerms] { expr {[$candidate isOutputSignal] ? $candidate : ""} }] ""]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [[lindex $driver 0] getInst]
    set inputs [lsearch -inline -all -not [lmap candidate [$inst getITerms] { expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : ""} }] ""]
    if {[[[lindex $driver 0] getMTerm] getName] eq "GCLK"} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc next_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend stops [list flop $inst]
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend stops {*}[next_stops [[$inst findITerm X] getNet]]
    }
  }
  return $stops
}

proc only_load {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [lsearch -inline -all -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dl[hl]|sdl)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain flops [lrange $plain 0 2])"
set on_chain [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "clk" : "reg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 "scan_in\[$chain\] exists"
    continue
  }
  set net [$port getNet]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    set stops [next_stops $net]
    set flops_next [lsearch -all -inline -index 0 $stops flop]
    set ports_next [lsearch -all -inline -index 0 $stops port]
    if {[llength $flops_next] == 1 && [llength $ports_next] == 0} {
      set inst [lindex $flops_next 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        set problem "[$inst getName] is met twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        set problem "[$inst getName] is not clocked by $clock"
      }
      if {$last ne "" && [set partner [only_load $last]] ne "" && $partner ne $inst
          && [clock_port [$partner findITerm CLK]] eq $clock} {
        set problem "[$last getName] feeds [$partner getName] alone but shifts into [$inst getName]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    } elseif {[llength $flops_next] == 0 && $ports_next eq [list [list port "scan_out\[$chain\]"]]} {
      break
    } else {
      set problem "the chain forks or stops after $length flops ($stops)"
    }
  }
  if {$problem eq "" && $last ne "" && [set partner [only_load $last]] ne ""
      && [clock_port [$partner findITerm CLK]] eq $clock} {
    set problem "it ends on [$last getName], which feeds [$partner getName] alone"
  }
  verdict [expr {$problem eq "" && $length > 0}] "chain $chain on $clock, $length flops $problem"
}
set missing [lmap inst $flops { expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]} }]
verdict [expr {[llength $missing] == 0}] "every scan flop is on a chain ([llength $missing] off [lrange $missing 0 2])"
proc enable_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend pins {*}[enable_pins [[$inst findITerm X] getNet]]
    } elseif {[$iterm isInputSignal]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set enabled [dict create]
foreach pin [enable_pins [[$block findBTerm scan_en] getNet]] {
  dict set enabled $pin 1
}
set wrong_enable [lmap inst $flops { expr {[dict exists $enabled "[$inst getName]/SCE"] ? [continue] : [$inst getName]} }]
verdict [expr {[llength $wrong_enable] == 0}] "every scan flop takes its scan enable from scan_en ([llength $wrong_enable] do not [lrange $wrong_enable 0 2])"

if {$failures} {
  puts "FAIL $failures checks missed"
  exit 1
}
puts "PASS floorplan and scan"
