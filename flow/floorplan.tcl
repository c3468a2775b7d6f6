source $::env(FLOW_DIR)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set hit_buffers [hit_buffer_macros $block]
set geometry_ram [geometry_ram_macro $block]
set sram_width [[[dict get $hit_buffers 0,0] getMaster] getWidth]
set sram_height [[[dict get $hit_buffers 0,0] getMaster] getHeight]
set strip_gap [expr {round($::env(MACRO_STRIP_GAP) * $dbu / $grid) * $grid}]
set halo [expr {round($::env(MACRO_HALO) * $dbu / $grid) * $grid}]
set channel [expr {$::env(PIN_CHANNEL_ROWS) * $row_height}]

# HIT BUFFER STRIPS
# Bank 0 of layers 0 to 3 runs west to east along the north edge, pins facing south. Bank 1 sits under its partner,
# mirrored, along the south edge, pins facing north. Both strips start at the west edge.
foreach layer {0 1 2 3} {
  set x [expr {$core_left + $layer * ($sram_width + $strip_gap)}]
  set north [dict get $hit_buffers $layer,0]
  $north setOrient R0
  $north setLocation $x [expr {$core_top - $sram_height}]
  $north setPlacementStatus FIRM
  set south [dict get $hit_buffers $layer,1]
  $south setOrient MX
  $south setLocation $x $core_bottom
  $south setPlacementStatus FIRM
}
set strip_right [expr {$core_left + 4 * $sram_width + 3 * $strip_gap}]
set opening [expr {($core_right - $strip_right) / double($dbu)}]
if {$opening < 150} {
  error "the east opening beside the strips is $opening um, below 150 um: widen the core"
}
puts "Strip openings at the east end: $opening um"

# GEOMETRY RAM
# Against the east edge in the upper half of the band between the strips, pins facing south, with room above it
# for the seed stage under the north opening.
set geometry_gap [expr {round($::env(GEOMETRY_RAM_GAP) * $dbu / $grid) * $grid}]
set geometry_width [[$geometry_ram getMaster] getWidth]
set geometry_height [[$geometry_ram getMaster] getHeight]
set band_top [expr {$core_top - $sram_height}]
set band_middle [expr {($core_top + $core_bottom) / 2}]
set geometry_top [expr {$band_top - $geometry_gap}]
set geometry_bottom [expr {$geometry_top - $geometry_height}]
if {$geometry_bottom - $channel < $band_middle} {
  error "the geometry RAM and its pin channel reach below the middle of the band"
}
$geometry_ram setOrient R0
$geometry_ram setLocation [expr {$core_right - $geometry_width}] $geometry_bottom
$geometry_ram setPlacementStatus FIRM

foreach inst [concat [dict values $hit_buffers] $geometry_ram] {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
}

# PIN CHANNELS
# Each strip's pin edge keeps PIN_CHANNEL_ROWS rows free of cells for pin access, and the read-data flops
# are placed at its inner side.
set south_top [expr {$core_bottom + $sram_height}]
odb::dbBlockage_create $block $core_left [expr {$band_top - $channel}] $strip_right $band_top
odb::dbBlockage_create $block $core_left $south_top $strip_right [expr {$south_top + $channel}]
odb::dbBlockage_create $block [expr {$core_right - $geometry_width}] [expr {$geometry_bottom - $channel}] $core_right $geometry_bottom

# MACRO HALOS
# The gaps inside a strip and a halo at its east end and around the geometry RAM hold no cells.
foreach layer {0 1 2} {
  set gap_left [expr {$core_left + ($layer + 1) * $sram_width + $layer * $strip_gap}]
  odb::dbBlockage_create $block $gap_left $band_top [expr {$gap_left + $strip_gap}] $core_top
  odb::dbBlockage_create $block $gap_left $core_bottom [expr {$gap_left + $strip_gap}] $south_top
}
odb::dbBlockage_create $block $strip_right [expr {$band_top - $channel}] [expr {$strip_right + $halo}] $core_top
odb::dbBlockage_create $block $strip_right $core_bottom [expr {$strip_right + $halo}] [expr {$south_top + $channel}]
odb::dbBlockage_create $block [expr {$core_right - $geometry_width - $halo}] [expr {$geometry_bottom - $channel}] \
  $core_right [expr {$geometry_top + $halo}]
