"""Writes the pin order table of the integration notes from flow/pin_order.cfg and the floorplan settings."""
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = ("N", "S", "E", "W")
SIDE_NAMES = {"N": "North", "S": "South", "E": "East", "W": "West"}
RUNS = {"N": "west to east", "S": "west to east", "E": "south to north", "W": "south to north"}


def fail(reason):
    print(f"pin_table: {reason}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# SETTINGS
def flow_settings(config):
    settings = {}
    for line in config.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def number(settings, name):
    if name not in settings:
        fail(f"flow/config.mk sets no {name}")
    try:
        return float(settings[name])
    except ValueError:
        fail(f"flow/config.mk sets {name} to '{settings[name]}', not a number")


def tcl_dict(script, name):
    match = re.search(rf"set {name} \[dict create ((?:[NSEW] \w+ ?){{4}})\]", script)
    if not match:
        fail(f"flow/pins.tcl has no dict '{name}' for the four sides")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def lef_value(text, pattern, what):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"no {what} found")
    return match.groups()


# PIN ORDER
# The same reading as flow/pins.tcl: a #N, #S, #E or #W line starts a side, NAME[FIRST:LAST] is a bus in that order.
def pin_order(text):
    sides = {side: [] for side in SIDES}
    side = None
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        match = re.fullmatch(r"#([NSEW])", line)
        if match:
            side = match.group(1)
            continue
        if not line or line.startswith("#"):
            continue
        if side is None:
            fail(f"pin order line {line_number} '{line}' comes before any side")
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            sides[side] += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            sides[side].append(line)
        else:
            fail(f"pin order line {line_number} '{line}' is not a port or a bus")
    listed = [name for side in SIDES for name in sides[side]]
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    if repeated:
        fail(f"pin order lists {', '.join(repeated)} more than once")
    return sides


# GEOMETRY
# Integer database units, with the rounding of flow/floorplan.tcl and flow/pins.tcl.
def pin_offsets(settings, pins_script, macros_script, order):
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set, for the SRAM and cell LEFs")
    platform = Path(flow_home) / "platforms/ihp-sg13g2/lef"
    tech = read(platform / "sg13g2_tech.lef")
    (dbu,) = lef_value(tech, r"DATABASE\s+MICRONS\s+(\d+)", "DATABASE MICRONS in the technology LEF")
    (grid,) = lef_value(tech, r"MANUFACTURINGGRID\s+([\d.]+)", "MANUFACTURINGGRID in the technology LEF")
    dbu = int(dbu)
    grid = round(float(grid) * dbu)
    (row,) = lef_value(read(platform / "sg13g2_stdcell.lef"), r"SITE\s+CoreSite\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)",
                       "CoreSite in the cell LEF")
    row_height = round(float(row) * dbu)

    def macro_size(variable):
        (master,) = lef_value(macros_script, rf"set ::{variable} (\w+)", f"{variable} in flow/macros.tcl")
        lef = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{master}.lef"
        width, height = lef_value(read(lef), rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                  f"SIZE of {master}")
        return round(float(width) * dbu), round(float(height) * dbu)

    def on_grid(microns):
        return round(microns * dbu / grid) * grid

    sram_width, sram_height = macro_size("hit_buffer_master")
    geometry_width, geometry_height = macro_size("geometry_ram_master")
    margin_x = round(number(settings, "CORE_MARGIN_X") * dbu)
    margin_y = round(number(settings, "CORE_MARGIN_Y") * dbu)
    core_left, core_bottom = margin_x, margin_y
    core_right = margin_x + round(number(settings, "CORE_WIDTH") * dbu)
    core_top = margin_y + round(number(settings, "CORE_HEIGHT") * dbu)
    die = (0, 0, core_right + margin_x, core_top + margin_y)
    strip_gap = on_grid(number(settings, "MACRO_STRIP_GAP"))
    channel = round(number(settings, "PIN_CHANNEL_ROWS")) * row_height
    halo = round(number(settings, "MACRO_HALO") * dbu)

    # macro places, as flow/floorplan.tcl sets them
    strip_right = core_left + 4 * sram_width + 3 * strip_gap
    band_top = core_top - sram_height
    band_bottom = core_bottom + sram_height
    geometry_top = band_top - on_grid(number(settings, "GEOMETRY_RAM_GAP"))
    geometry_bottom = geometry_top - geometry_height
    spans = {
        "N": (strip_right + halo, core_right),
        "S": (strip_right + halo, core_right),
        "E": (band_bottom + channel, geometry_bottom - channel),
        "W": (band_bottom + channel, band_top - channel),
    }

    # pins centred in their span at PIN_PITCH or closer, on the side's track grid
    layers = tcl_dict(pins_script, "layers")
    tracks = {side: int(value) for side, value in tcl_dict(pins_script, "track").items()}
    pitch_limit = round(number(settings, "PIN_PITCH") * dbu)
    rows = []
    summary = []
    for side in SIDES:
        names = order[side]
        if not names:
            continue
        low, high = spans[side]
        track = tracks[side]
        pitch = min(pitch_limit, (high - low) // len(names)) // track * track
        if pitch < 2 * track:
            fail(f"side {side} cannot hold {len(names)} pins between {low / dbu} and {high / dbu} um")
        start = (low + high - (len(names) - 1) * pitch) // 2 // track * track
        offsets = [start + index * pitch for index in range(len(names))]
        for index, (name, offset) in enumerate(zip(names, offsets), 1):
            rows.append((side, index, name, offset / dbu))
        summary.append((side, layers[side], len(names), pitch / dbu, offsets[0] / dbu, offsets[-1] / dbu))
    return die[2] / dbu, die[3] / dbu, summary, rows


# TABLES
def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_table(die_width, die_height, summary, rows):
    lines = [
        ".. Generated by scripts/pin_table.py from flow/pin_order.cfg and the floorplan settings in flow/config.mk;",
        "   do not edit by hand.",
        "",
        f"The die is {die_width:,.2f} um wide and {die_height:,.2f} um high. An offset is the centre of the pin along its",
        "edge, from the die's west edge on the north and south sides and from its south edge on the east and west",
        "sides. North and south pins are 0.2 um wide and 1.0 um deep, east and west pins 1.0 um deep and 0.2 um",
        "wide, each against the die edge.",
        "",
    ]
    lines += simple_table(
        ["Side", "Layer", "Pins", "Pitch (um)", "First (um)", "Last (um)", "Order runs"],
        [[SIDE_NAMES[side], layer, count, f"{pitch:.2f}", f"{first:.2f}", f"{last:.2f}", RUNS[side]]
         for side, layer, count, pitch, first, last in summary])
    for side, *_ in summary:
        title = f"{SIDE_NAMES[side]} edge"
        lines += ["", title, "~" * len(title), ""]
        lines += simple_table(["Order", "Pin", "Offset (um)"],
                              [[index, f"``{name}``", f"{offset:.2f}"] for pin_side, index, name, offset in rows
                               if pin_side == side])
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--output", type=Path, default=ROOT / "doc/pin_order_table.rst")
arguments = parser.parse_args()

settings = flow_settings(read(ROOT / "flow/config.mk"))
order = pin_order(read(ROOT / "flow/pin_order.cfg"))
die_width, die_height, summary, rows = pin_offsets(settings, read(ROOT / "flow/pins.tcl"),
                                                   read(ROOT / "flow/macros.tcl"), order)
arguments.output.write_text(write_table(die_width, die_height, summary, rows))
print(f"pin_table: {len(rows)} pins on {len(summary)} sides written to {arguments.output}")
