import sys

import klayout.db as db

# TOPMETAL2 TEST LAYOUTS
# Two 10 um straps 200 um long are drawn 3 um apart (a TM2.bR violation) or 6 um apart (clean).
for name, gap in (("tm2_close.gds", 3.0), ("tm2_apart.gds", 6.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drawknife_kf")
    metal = layout.layer(134, 0)
    box = db.DBox(0, 0, 10, 200)
    top.shapes(metal).insert(box)
    top.shapes(metal).insert(box.moved(10 + gap, 0))
    top.shapes(metal).insert(db.DBox(0, 300, 4, 340))
    top.shapes(metal).insert(db.DBox(7, 300, 17, 340))
    layout.write(f"{sys.argv[1]}/{name}")
