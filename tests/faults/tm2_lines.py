import sys

import klayout.db as db

# TOPMETAL2 TEST LAYOUTS
# Two 10 um straps 200 um long are drawn 3 um apart (a TM2.bR violation) or 6 um apart (clean), beside a
# TopMetal1 strap that stands for the block's power grid. The last layout leaves the TopMetal1 strap out.
for name, gap, grid in (("tm2_close.gds", 3.0, True), ("tm2_apart.gds", 6.0, True), ("tm2_no_grid.gds", 6.0, False)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drawknife_kf")
    metal = layout.layer(134, 0)
    box = db.DBox(0, 0, 10, 200)
    top.shapes(metal).insert(box)
    top.shapes(metal).insert(box.moved(10 + gap, 0))
    top.shapes(metal).insert(db.DBox(0, 300, 4, 340))
    top.shapes(metal).insert(db.DBox(7, 300, 17, 340))
    if grid:
        top.shapes(layout.layer(126, 0)).insert(db.DBox(-50, 0, -40, 400))
    layout.write(f"{sys.argv[1]}/{name}")
