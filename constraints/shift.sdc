source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Shift mode: every scan flop takes its scan input, gates are forced open and the flops take their resets from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports seed_ready]
set_max_fanout 8 [current_design]
# Slews are held far under the kit's 2.5 ns, since one slow net can cost more delay than the setup margin.
set_max_transition 0.5 [current_design]
# The timer does not apply this limit to a propagated tree, so the clock-tree check measures it.
set_max_transition -clock_path 0.30 [all_clocks]

# CORE CLOCK PORTS
# Chains 0 to 7 shift on clk. Every port gets 40% of the shift period.
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {hit_valid hit_data[*] seed_valid seed_data[*] roi_ready}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {hit_ready seed_ready roi_valid roi_data[*]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# REGISTER CLOCK PORTS
# Chain 8 shifts on reg_clk.
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_outside -max 16.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 16.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# REGISTER PORT CROSSINGS
# The two clocks stay asynchronous in shift, and the chains never cross between them. Paths between the clocks run
# through the handshake synchronizers and held registers as in functional mode, bounded to one core period with no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# With test_mode high, rst_n and reg_rst_n reach every flop of their domain directly, and they are held inactive while
# shifting. Their pin-to-register delay is bounded to one core period and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
