source $::env(FLOW_DIR)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {$::env(PIN_CHANNEL_ROWS) * $row_height}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# PIN ORDER
# Lines under #N, #S, #E or #W list one side's pins west to east or south to north. NAME[FIRST:LAST] is a bus
# in that order.
set sides [dict create N {} S {} E {} W {}]
set side ""
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> side]} {
    continue
  }
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {$side eq ""} {
    error "pin order line '$line' comes before any side"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend sides $side "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    dict lappend sides $side $line
  } else {
    error "pin order line '$line' is not a port or a bus"
  }
}
close $file

set listed [concat {*}[dict values $sides]]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $listed [$bterm getName]]]
  if {$count != 1} {
    error "port [$bterm getName] is listed $count times in the pin order"
  }
}

# SPANS
# North and south pins stand in the openings east of the strips, west pins at the middle of the west edge, and east
# pins between the south strip's pin channel and the geometry RAM's.
set hit_buffers [hit_buffer_macros $block]
set geometry_box [[geometry_ram_macro $block] getBBox]
set north_right 0
set south_right 0
set band_top [$core yMax]
set band_bottom [$core yMin]
foreach {key inst} $hit_buffers {
  set box [$inst getBBox]
  if {[string match "*,0" $key]} {
    set north_right [expr {max($north_right, [$box xMax])}]
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set south_right [expr {max($south_right, [$box xMax])}]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set spans [dict create \
  N [list [expr {$north_right + $halo}] [$core xMax]] \
  S [list [expr {$south_right + $halo}] [$core xMax]] \
  E [list [expr {$band_bottom + $channel}] [expr {[$geometry_box yMin] - $channel}]] \
  W [list [expr {$band_bottom + $channel}] [expr {$band_top - $channel}]]]

# PLACEMENT
# Pins are centred in their span at PIN_PITCH, or closer where the span is short, on the routing tracks.
set pitch_limit [expr {round($::env(PIN_PITCH) * $dbu)}]
set layers [dict create N Metal4 S Metal4 E Metal3 W Metal3]
set track [dict create N 480 S 480 E 420 W 420]
foreach side {N S E W} {
  set names [dict get $sides $side]
  set count [llength $names]
  lassign [dict get $spans $side] low high
  set grid [dict get $track $side]
  set pitch [expr {min($pitch_limit, ($high - $low) / $count) / $grid * $grid}]
  if {$pitch < 2 * $grid} {
    error "side $side cannot hold $count pins between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
  }
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2 / $grid * $grid}]
  foreach name $names {
    set along [expr {$start / double($dbu)}]
    switch $side {
      N { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      S { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      E { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      W { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    set size [expr {$side in {N S} ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer [dict get $layers $side] -location $location -pin_size $size -force_to_die_boundary
    incr start $pitch
  }
  puts "Side $side: $count pins at [expr {$pitch / double($dbu)}] um pitch"
}
