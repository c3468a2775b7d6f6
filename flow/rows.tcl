# ROWS
# Rows are removed from the gaps inside the strips and from the pin channels, so that no cell and no Metal1
# rail stands where no strap can reach it.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
cut_rows -halo_width_x $::env(MACRO_STRIP_GAP) -halo_width_y [expr {$::env(PIN_CHANNEL_ROWS) * $row_height}]
