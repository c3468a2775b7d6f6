set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "CHECK banned_cells - 0 FAIL (no database: set CHECK_ODB to a readable .odb)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "CHECK banned_cells - 0 FAIL ($::env(CHECK_ODB) holds no placed block)"
  exit 1
}

# COUNT BY MASTER
set count 0
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    incr count
    dict incr found $master
    if {[dict get $found $master] <= 5} {
      puts "  banned: [$inst getName] ($master)"
    }
  }
}
dict for {master number} $found {
  puts "  $master: $number"
}

set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
puts "CHECK banned_cells $count 0 $verdict"
exit [expr {$count == 0 ? 0 : 1}]
