set limit_pct 8.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "CHECK hold_buffer_area_pct - $limit_pct FAIL (no database: set CHECK_ODB to a readable .odb)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CHECK hold_buffer_area_pct - $limit_pct FAIL ($::env(CHECK_ODB) holds no block)"
  exit 1
}

# HOLD CELLS
# Hold repair names its buffers hold<N>. A delay cell serves only hold, whatever its name.
set hold_patterns {hold*}
if {[info exists ::env(HOLD_PATTERNS)]} {
  set hold_patterns $::env(HOLD_PATTERNS)
}
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc is_physical {master} {
  set type [$master getType]
  if {$type in {BLOCK CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {fill|decap|antenna|tap} [$master getName]]
}

# AREA
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$inst getName]
  set hold [expr {[$master getName] in $delay_masters}]
  foreach pattern $hold_patterns {
    if {[string match $pattern $name]} {
      set hold 1
    }
  }
  if {$hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cells == 0} {
  puts "CHECK hold_buffer_area_pct - $limit_pct FAIL ($::env(CHECK_ODB) holds no standard cell)"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "  %d hold cells, %.1f um2 of %.1f um2 in %d standard cells" $hold_count $hold_area $cell_area $cells]
set pass [expr {$share < $limit_pct}]
puts [format "CHECK hold_buffer_area_pct %.2f %.1f %s" $share $limit_pct [expr {$pass ? "PASS" : "FAIL"}]]
exit [expr {$pass ? 0 : 1}]
