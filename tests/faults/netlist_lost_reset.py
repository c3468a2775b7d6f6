import re
import sys
from pathlib import Path

# LOST RESET IN A NETLIST
# The flop behind roi_valid gets its reset pin tied high, so roi_valid is unknown in and after reset.
netlist, output = Path(sys.argv[1]), Path(sys.argv[2])
text = netlist.read_text()
flops = list(re.finditer(r"^ sg13g2_s?dfr\w+ \\u_roi_gen\.roi_valid\$\S* +\(.*?\);", text, re.M | re.S))
assert len(flops) == 1, f"{len(flops)} flops named after roi_valid"
start, end = flops[0].span()
changed, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
assert count == 1
output.write_text(text[:start] + changed + text[end:])
