import re
import sys
from pathlib import Path

# BROKEN SCAN NETLISTS
# One copy ties a flop's scan input low (a broken link), the other ties another flop's scan enable low,
# which the trace cannot see and only the shift simulation finds.
netlist, folder = Path(sys.argv[1]), Path(sys.argv[2])
text = netlist.read_text()
flops = [match for match in re.finditer(r"^ sg13g2_sdf\w+ .*?\);", text, re.M | re.S)]


def tie(pin, flop):
    start, end = flops[flop].span()
    changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
    assert count == 1
    return text[:start] + changed + text[end:]


(folder / "scan_broken_link.v").write_text(tie("SCD", len(flops) // 3))
(folder / "scan_enable_stuck.v").write_text(tie("SCE", 2 * len(flops) // 3))
