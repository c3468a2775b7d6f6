# BROKEN DATABASES
# A delay cell beside the design's own cells, and hold buffers worth a tenth of the cell area.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(FAULT_DIR)

set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] fault_delay]
$delay setLocation {*}[[$block getCoreArea] ll]
$delay setPlacementStatus PLACED
write_db $output/banned_cell.odb

odb::dbInst_destroy $delay
set buffer [$db findMaster sg13g2_buf_2]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set count [expr {int(0.1 * $cell_area / $buffer_area) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold$index
}
write_db $output/hold_buffers.odb
