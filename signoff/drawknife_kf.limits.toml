# Drawknife-KF limits, from the block's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]
optional = true

# PORTS
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50
against = "mean"

[[timing.port]]
name = "roi_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# GOALS
[[goal]]
figure = "macro_area_um2"
min = 687000

[[goal]]
figure = "seed_interval_column_cycles"
value = "bench_seed_interval_cycles * bench_mac_columns"
max = 384

# Outline at RTL freeze: 2,577.60 x 1,731.24 um die, 54% utilization, aspect 1.50
[[goal]]
figure = "die_area_um2"
min = 4462400
max = 4462500
