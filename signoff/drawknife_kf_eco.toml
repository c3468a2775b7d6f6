include = "signoff/drawknife_kf.limits.toml"
design = "design.json"
patience = 4

# The ECO's results, the frozen design's results and the updated kit that 'make eco' builds. A run on a kept layout
# passes -D results=FOLDER, and a run away from the project's build folder -D frozen=FOLDER and -D kit=FOLDER.
[vars]
results = "build/flow/results/ihp-sg13g2/drawknife_kf/eco"
frozen = "build/flow/results/ihp-sg13g2/drawknife_kf/closed"
kit = "build/kit"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# CORNERS
# The kit update raises Metal1 to Metal5 capacitance. The copy of the rules keeps the kit's file name, so sign-off
# still spreads it to maximum and minimum RC at the slow and fast corners.
[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/IHP_rcx_patterns.rules"

# FROZEN DESIGN
# Repair may resize, buffer and clone, and place and route what it changes. Ports, function, pins and outline stay.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

# ECO SIZE
# Instances added, removed or resized, as a share of the frozen design's placed cells.
[[goal]]
figure = "eco_change_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 8.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; functional mode holds the test pins low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the flops take the reset straight from the pin, so that scan controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*request_level*", "u_reg_port.*acknowledge_level*"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.*hold_*", "u_reg_port.*read_data*"]
reason = "address, write flag and data held in reg_clk registers and taken by the core behind its synchronized request; core read data held until reg_clk loads it after the synchronized acknowledge"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the interface ignores bits 1:0"

# DECKS
# The kit's extra rules take over two hours on this die and are left out, as a release run of over 10,000 cells
# leaves them out. Sign-off prints that on every run.
[decks]
extra_rules = false

# COVERAGE
# Both arms below need an edge of a gated clock that the gate's own enable rules out. The latch of
# sg13g2_slgcp_1 holds the enable through the high phase, so a core reset that ends then brings no
# further edge, and scan_en, which would open every gate, is 0 in functional mode.
[[coverage.exclude]]
module = "kf_reg_core"
text = ["if (request_synced) begin"]
reason = "the idle state's else arm needs an edge of the unit clock with no request, no access and the core out of reset, and the unit gate is enabled only by the synchronized request, an access in progress or the reset"

[[coverage.exclude]]
module = "kf_reg_core"
text = ["end else if (register_write) begin"]
reason = "the constants' else arm needs an edge of their gated clock with no register write and the core out of reset, and that gate is enabled only by a register write or the reset"
