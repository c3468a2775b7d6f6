import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as lay
import odb

# UNITS
# Legend order and colour of every unit. A cell's unit is read from its own flat name, or from the name of the
# net that it drives.
UNITS = [
    ("hit buffer layer 0", 0x1f4fd0),
    ("hit buffer layer 1", 0x40b0f0),
    ("hit buffer layer 2", 0x20a040),
    ("hit buffer layer 3", 0x90d040),
    ("hit buffer control", 0x9090e0),
    ("search lane 0", 0x8030b0),
    ("search lane 1", 0xe070d0),
    ("contexts", 0xff8c00),
    ("engine control", 0x808000),
    ("MAC column 0", 0xd02020),
    ("MAC column 1", 0x802010),
    ("MAC column 2", 0xff7070),
    ("MAC column 3", 0xb07050),
    ("inversion unit", 0xffe000),
    ("seed stage", 0x00e0b0),
    ("ROI generator", 0xff00ff),
    ("register host", 0x2060a0),
    ("register core", 0x008080),
    ("top level", 0x505050),
    ("clock, port and repair buffers", 0xa8a8a8),
    ("unassigned", 0x000000),
]
BUFFERS = "clock, port and repair buffers"


def occupancy_layer(match):
    # Each bank's counters are 256 four-bit entries, 64 bins of layer 0 first.
    return f"hit buffer layer {int(match.group(1)) // 256}"


RULES = [
    (r"^u_hit_buffer\.g_(?:layer|write_enable)\[(\d)\]", lambda m: f"hit buffer layer {m.group(1)}"),
    (r"^u_hit_buffer\.g_occupancy\[\d\]\.counts\[(\d+)\]", occupancy_layer),
    (r"^u_hit_buffer\.", lambda m: "hit buffer control"),
    (r"^u_hit_selector\.g_lane\[(\d)\]", lambda m: f"search lane {m.group(1)}"),
    (r"^u_update_engine\.u_inversion\.", lambda m: "inversion unit"),
    (r"^u_update_engine\.g_column\[(\d)\]", lambda m: f"MAC column {m.group(1)}"),
    (r"^u_update_engine\.g_context\[\d\]", lambda m: "contexts"),
    (r"^u_update_engine\.", lambda m: "engine control"),
    (r"^u_seed_stage\.", lambda m: "seed stage"),
    (r"^u_roi_gen\.", lambda m: "ROI generator"),
    (r"^u_reg_port\.u_host\.", lambda m: "register host"),
    (r"^u_reg_port\.", lambda m: "register core"),
    (r"^(?:u_\w+\.|[a-z]\w*(?:\[\d+\])?\$_)", lambda m: "top level"),
]
RULES = [(re.compile(pattern), unit) for pattern, unit in RULES]
CONTEXT = re.compile(r"^u_update_engine\.g_context\[(\d)\]")
# The flow names its own buffers with a plain word and a number (fanout12, place345, clkbuf_1_0_clk), while
# synthesis names cells _123_ or by their hierarchy.
FLOW_BUFFER = re.compile(r"^(?!_\d+_$)[A-Za-z_]\w*$")
BUFFER_MASTER = re.compile(r"^sg13g2_(?:buf|inv|clkbuf|clkinv)")


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in RULES:
        match = pattern.match(name)
        if match:
            return unit(match)
    return None


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# LABELS FROM NAMES
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
unplaced = sum(1 for inst in cells if not inst.isPlaced())
if not cells or unplaced or len(macros) != 9:
    sys.exit(f"{arguments.odb}: {unplaced} of {len(cells)} cells unplaced, {len(macros)} macros (expected 9)")
label = {}
for inst in cells:
    name = inst.getName()
    unit = unit_of(name)
    if unit is None and FLOW_BUFFER.match(name) and BUFFER_MASTER.match(inst.getMaster().getName()):
        unit = BUFFERS
    if unit is None:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                unit = unit_of(iterm.getNet().getName())
                break
    if unit is not None:
        label[inst.getId()] = unit
named = len(label)

# LABELS FROM NEIGHBOURS
# Cells whose names and output nets carry no hierarchy take the most common unit among their neighbours, one net
# step per round. High-fanout nets (clocks, resets, scan enable, broadcast operands) are skipped because they
# join every unit.
neighbours = defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getITermCount() > 16:
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()]
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
rounds = 0
while True:
    found = {}
    for inst in cells:
        key = inst.getId()
        if key in label:
            continue
        votes = Counter(label[other] for other in neighbours[key]
                        if other in label and label[other] != BUFFERS)
        if votes:
            found[key] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    rounds += 1
unassigned = 0
for inst in cells:
    if inst.getId() not in label:
        label[inst.getId()] = "unassigned"
        unassigned += 1
print(f"{len(cells)} cells: {named} by instance or output net name, {len(cells) - named - unassigned} from "
      f"neighbours in {rounds} rounds, {unassigned} unassigned")
if unassigned > 0.02 * len(cells):
    sys.exit("more than 2% of the cells have no unit")


# CENTROIDS AND EXTENTS
def summary(name, boxes):
    xs = sorted((box.xMin() + box.xMax()) / 2 / micron for box in boxes)
    ys = sorted((box.yMin() + box.yMax()) / 2 / micron for box in boxes)
    low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
    print(f"{name:30s} {len(boxes):6d} {sum(xs) / len(xs):7.0f} {sum(ys) / len(ys):7.0f} "
          f"{min(box.xMin() for box in boxes) / micron:6.0f} {min(box.yMin() for box in boxes) / micron:6.0f} "
          f"{max(box.xMax() for box in boxes) / micron:6.0f} {max(box.yMax() for box in boxes) / micron:6.0f} "
          f"{xs[low]:6.0f} {ys[low]:6.0f} {xs[high]:6.0f} {ys[high]:6.0f}")


boxes = defaultdict(list)
context_boxes = defaultdict(list)
for inst in cells:
    boxes[label[inst.getId()]].append(inst.getBBox())
    match = CONTEXT.match(inst.getName().replace("\\", ""))
    if match:
        context_boxes[f"context {match.group(1)} (by name)"].append(inst.getBBox())
print(f"{'unit':30s} {'cells':>6s} {'x':>7s} {'y':>7s} {'bbox (um)':>27s} {'5% to 95% of cells (um)':>27s}")
for unit, _ in UNITS:
    if boxes[unit]:
        summary(unit, boxes[unit])
for name in sorted(context_boxes):
    summary(name, context_boxes[name])
for inst in sorted(macros, key=lambda inst: inst.getName()):
    box = inst.getBBox()
    print(f"macro {inst.getName().replace(chr(92), '')} at {box.xMin() / micron:.0f} {box.yMin() / micron:.0f} "
          f"{box.xMax() / micron:.0f} {box.yMax() / micron:.0f}")

# PICTURE
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("units")
die = block.getDieArea()
outline = layout.layer(1, 0)
labels = layout.layer(2, 0)
top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
layers = {}
for number, (unit, _) in enumerate(UNITS, start=10):
    layers[unit] = layout.layer(number, 0)
for inst in cells:
    box = inst.getBBox()
    top.shapes(layers[label[inst.getId()]]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Macros are outlined and named by layer and bank, or as the geometry RAM.
text_size = int(die.dx() / 70)
for inst in macros:
    box = inst.getBBox()
    top.shapes(outline).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    match = re.search(r"g_layer\D*(\d+).*g_bank\D*(\d+)", inst.getName())
    text = f"L{match.group(1)} bank {match.group(2)}" if match else "geometry RAM"
    position = kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    label_text = kdb.Text(text, kdb.Trans(position), text_size, 0)
    label_text.halign = kdb.Text.HAlignCenter
    label_text.valign = kdb.Text.VAlignCenter
    top.shapes(labels).insert(label_text)

# Legend, right of the die
legend_x = die.xMax() + die.dx() // 25
step = die.dy() // len(UNITS)
for row, (unit, _) in enumerate(UNITS):
    y = die.yMax() - (row + 1) * step
    top.shapes(layers[unit]).insert(kdb.Box(legend_x, y, legend_x + int(step * 0.8), y + int(step * 0.8)))
    top.shapes(labels).insert(kdb.Text(unit, kdb.Trans(kdb.Point(legend_x + step, y)), text_size, 0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [(1, 0x000000, 1, 2), (2, 0x000000, 1, 0)]
styles += [(number, colour, 0, 0) for number, (_, colour) in enumerate(UNITS, start=10)]
for number, colour, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = kdb.DBox(die.xMin() / micron, die.yMin() / micron, (legend_x + 14 * step) / micron, die.yMax() / micron)
height = int(arguments.width * frame.height() / frame.width())
view.zoom_box(frame.enlarged(10, 10))
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}, {arguments.width} x {height}")
