import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SIGNOFF_RULES = PDK_ROOT / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"

SCALE = 1.10
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WIRE_KINDS = ["-signal", "-clock"]
BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_16", "sg13g2_inv_16"]

# Extraction rule tables that hold capacitance, with the rows' columns: spacing, coupling, fringe, resistance.
# RESOVER tables hold resistance against two spacings, so none of their numbers is scaled.
CAPACITANCE_TABLES = ["OVER", "UNDER", "OVERUNDER", "DIAGUNDER"]
ROUTING_LEVELS = 7  # Metal1 to Metal5, TopMetal1, TopMetal2
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"kit update: {message}", file=sys.stderr)
    sys.exit(1)


def scaled(text):
    value = float(text)
    return "0" if value == 0 else f"{value * SCALE:.7g}"


# LAYER RC FOR THE FLOW
def update_layer_rc(source):
    lines = source.read_text().splitlines()
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            name = words[words.index("-layer") + 1]
        elif words[0] == "set_wire_rc":
            name = next((word for word in words if word in WIRE_KINDS), None)
        else:
            continue
        if name not in LAYERS + WIRE_KINDS:
            continue
        if name in found:
            fail(f"{source} sets {name} twice")
        if "-capacitance" not in words:
            fail(f"{source}: {name} has no -capacitance")
        position = words.index("-capacitance") + 1
        before = words[position]
        if not re.fullmatch(NUMBER, before):
            fail(f"{source}: {name} has capacitance {before!r}, which is not a number")
        words[position] = scaled(before)
        lines[index] = " ".join(words)
        found[name] = (float(before), float(words[position]))
    missing = [name for name in LAYERS + WIRE_KINDS if name not in found]
    if missing:
        fail(f"{source} sets no capacitance for {', '.join(missing)}")
    head = [f"# Written by eco/kit_update.py from {source}.",
            f"# Metal1 to Metal5 and the signal and clock averages carry {SCALE:g} times its capacitance."]
    return "\n".join(head + lines) + "\n", found


# EXTRACTION RULES FOR SIGN-OFF AND THE FLOW
def update_rules(source):
    lines = source.read_text().splitlines()
    if not any(re.fullmatch(rf"LayerCount\s+{ROUTING_LEVELS}\s*", line) for line in lines):
        fail(f"{source} does not describe {ROUTING_LEVELS} routing levels")
    if sum(line.startswith("DensityModel") for line in lines) != 1:
        fail(f"{source} should hold exactly one density model")
    layers = {level: {"tables": set(), "numbers": 0, "first": None} for level in range(1, len(LAYERS) + 1)}
    kind = table = None
    rows_left = 0
    for index, line in enumerate(lines):
        words = line.split()
        if rows_left:
            if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
                fail(f"{source}:{index + 1}: expected a row of 4 numbers in {table}, found {line.strip()!r}")
            rows_left -= 1
            level = int(table.split()[1])
            if kind in CAPACITANCE_TABLES and level in layers:
                before = float(words[1]) + float(words[2])
                words[1], words[2] = scaled(words[1]), scaled(words[2])
                lines[index] = " ".join(words)
                layers[level]["numbers"] += 2
                if layers[level]["first"] is None and table.endswith(" OVER 0"):
                    layers[level]["first"] = (before, float(words[1]) + float(words[2]))
            continue
        if match := re.fullmatch(r"Metal (\d+) (\w+)\s*", line):
            kind = match[2]
        elif re.match(r"Metal \d+ \w+ \d", line):
            table = line.strip()
            if kind in CAPACITANCE_TABLES and int(words[1]) in layers:
                layers[int(words[1])]["tables"].add(" ".join(words[2:]))
        elif words[:2] == ["DIST", "count"]:
            if table is None:
                fail(f"{source}:{index + 1}: a table of distances with no table name before it")
            rows_left = int(words[2])
        elif words[:2] == ["END", "DIST"]:
            table = None
    if rows_left:
        fail(f"{source} ends inside table {table}")

    # Every level needs its tables over the levels below and under the levels above.
    for level, facts in layers.items():
        expected = {f"OVER {below}" for below in range(level)}
        expected |= {f"UNDER {above}" for above in range(level + 1, ROUTING_LEVELS + 1)}
        expected |= {f"DIAGUNDER {above}" for above in range(level + 1, ROUTING_LEVELS + 1)}
        expected |= {f"OVER {below} UNDER {above}" for below in range(1, level)
                     for above in range(level + 1, ROUTING_LEVELS + 1)}
        missing = sorted(expected - facts["tables"])
        if missing:
            fail(f"{source}: Metal{level} lacks the tables {', '.join(missing)}")
        if facts["first"] is None or facts["first"][0] <= 0:
            fail(f"{source}: Metal{level} OVER 0 gives no capacitance at its first spacing")
    return "\n".join(lines) + "\n", layers


def check_rules(original, updated):
    """Every number outside the scaled columns is unchanged, and the scaled ones rose by SCALE."""
    was, now = original.splitlines(), updated.splitlines()
    if len(was) != len(now):
        fail("the updated rules have a different number of lines")
    changed = 0
    for old, new in zip(was, now):
        if old.split() == new.split():
            continue
        old_words, new_words = old.split(), new.split()
        if len(old_words) != 4 or len(new_words) != 4 or old_words[0] != new_words[0] or old_words[3] != new_words[3]:
            fail(f"a line changed outside the capacitance columns: {old.strip()!r}")
        for before, after in zip(old_words[1:3], new_words[1:3]):
            if abs(float(after) - SCALE * float(before)) > 1e-6 * abs(float(after)):
                fail(f"{before} became {after}, not {SCALE:g} times it")
        changed += 1
    return changed


# BANNED CELLS
def check_banned():
    text = CELL_LIBERTY.read_text(errors="replace")
    unknown = [name for name in BANNED if not re.search(rf"^\s*cell\s*\(\s*\"?{name}\"?\s*\)", text, re.M)]
    if unknown:
        fail(f"{CELL_LIBERTY} has no cell {', '.join(unknown)}")


# SUMMARY
def summary(layer_rc, rules, changed):
    lines = [f"Kit update: Metal1 to Metal5 capacitance times {SCALE:g}, {len(BANNED)} cells banned.",
             f"Layer RC: {PLATFORM / 'setRC.tcl'}",
             f"Extraction rules: {SIGNOFF_RULES} ({changed} rows changed)",
             "Capacitances in pF/um. Rules figure: coupling plus fringe at the first spacing of the table OVER 0.",
             "",
             f"{'layer':<10} {'layer RC before':>16} {'after':>12} {'rules tables':>13} {'numbers':>8} "
             f"{'rules before':>13} {'after':>12}"]
    for level, name in enumerate(LAYERS, 1):
        before, after = layer_rc[name]
        facts = rules[level]
        lines.append(f"{name:<10} {before:>16.6g} {after:>12.6g} {len(facts['tables']):>13} {facts['numbers']:>8} "
                     f"{facts['first'][0]:>13.6g} {facts['first'][1]:>12.6g}")
    for kind in WIRE_KINDS:
        before, after = layer_rc[kind]
        lines.append(f"{'wire ' + kind[1:]:<10} {before:>16.6g} {after:>12.6g} {'-':>13} {'-':>8} {'-':>13} {'-':>12}")
    lines += ["", "Banned: " + " ".join(BANNED)]
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--out", type=Path, default=ROOT / "build/kit")
arguments = parser.parse_args()

for path in (PLATFORM / "setRC.tcl", SIGNOFF_RULES, PLATFORM / "rcx_patterns.rules", CELL_LIBERTY):
    if not path.is_file():
        fail(f"{path} is missing")

layer_rc_text, layer_rc = update_layer_rc(PLATFORM / "setRC.tcl")
original = SIGNOFF_RULES.read_text()
rules_text, rules = update_rules(SIGNOFF_RULES)
changed = check_rules(original, rules_text)
check_banned()

# The flow's rules are a copy of sign-off's, and the updated file serves both.
if (PLATFORM / "rcx_patterns.rules").read_text() != original:
    print(f"kit update: note: {PLATFORM / 'rcx_patterns.rules'} differs from {SIGNOFF_RULES}; the flow gets sign-off's")

# OUTPUT
# The rules keep their file name: sign-off spreads the maximum and minimum RC corners only from a file of that name.
arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "setRC.tcl").write_text(layer_rc_text)
(arguments.out / SIGNOFF_RULES.name).write_text(rules_text)
(arguments.out / "banned_cells.txt").write_text("\n".join(BANNED) + "\n")
table = summary(layer_rc, rules, changed)
(arguments.out / "summary.txt").write_text(table)
print(table, end="")
