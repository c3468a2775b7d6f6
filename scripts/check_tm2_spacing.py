import argparse
import sys

import klayout.db as db

TOPMETAL1 = 126
TOPMETAL2 = 134
DRAWING = 0
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(reason):
    print(f"CHECK tm2_spacing_violations - 0 FAIL ({reason})")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="drawknife_kf")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
named = [cell for cell in tops if cell.name == arguments.top]
if not named and len(tops) != 1:
    fail(f"{arguments.gds} has no top cell {arguments.top} and {len(tops)} others")
top = named[0] if named else tops[0]

# The power grid's TopMetal1 straps must be there, so that an empty or partial stream cannot pass for a clean one.
topmetal1 = layout.find_layer(TOPMETAL1, DRAWING)
if topmetal1 is None or top.begin_shapes_rec(topmetal1).at_end():
    fail(f"{arguments.gds} holds no TopMetal1 under {top.name}, so it is not a finished layout")

# TOPMETAL2 SHAPES
# Every datatype counts towards the shape count, and the drawing layer is judged.
shape_count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOPMETAL2:
        shape_count += db.Region(top.begin_shapes_rec(index)).count()
drawing = layout.find_layer(TOPMETAL2, DRAWING)
metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
metal.merge()

# WIDE LINES AND THEIR NEIGHBOURS
# Sizing down and up by half the width keeps only the parts wider than 5 um, as the kit's own rule does.
# Shielding stays off, because each wide part shares its edges with its own line and would hide the neighbour.
half = int(round(WIDTH_UM / 2 / layout.dbu))
wide = metal.sized(-half).sized(half)
close = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)), False, db.Region.Euclidian, None,
                               int(round(RUN_UM / layout.dbu)) + 1, None, False)
for pair in list(close.each())[:10]:
    print(f"  too close: {pair.first.transformed(db.CplxTrans(layout.dbu))} and {pair.second.transformed(db.CplxTrans(layout.dbu))}")

violations = close.count()
print(f"  {shape_count} TopMetal2 shapes, {wide.count()} wider than {WIDTH_UM:g} um, in {top.name}")
verdict = "PASS" if violations == 0 else "FAIL"
print(f"CHECK tm2_spacing_violations {violations} 0 {verdict}")
sys.exit(0 if violations == 0 else 1)
