source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# The implementation flow sets FLOW_FREE_TEST_PINS and leaves scan_en and test_mode free, so that it also repairs
# the shift paths.
set free_test_pins [expr {[info exists ::env(FLOW_FREE_TEST_PINS)] && $::env(FLOW_FREE_TEST_PINS) && ![info exists ::env(SIGNOFF_MODE)]}]
if {!$free_test_pins} {
  # Functional mode: scan shift and the test reset bypass are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports seed_ready]
set_max_fanout 8 [current_design]
# Slews are held far under the kit's 2.5 ns, since one slow net can cost more delay than the setup margin.
set_max_transition 0.5 [current_design]
# The timer does not apply this limit to a propagated tree, so the clock-tree check measures it.
set_max_transition -clock_path 0.30 [all_clocks]

# HIT INPUT
set core_outside [at_mean_arrival clk]
set hit_inputs [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports hit_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports hit_ready]

# SEED INPUT
set seed_inputs [get_ports {seed_valid seed_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $seed_inputs
set_input_delay {*}$core_outside -min 0.0 $seed_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports seed_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports seed_ready]

# ROI OUTPUT
set roi_outputs [get_ports {roi_valid roi_data[*]}]
set_output_delay {*}$core_outside -max 3.8 $roi_outputs
set_output_delay {*}$core_outside -min 0.0 $roi_outputs
set_input_delay {*}$core_outside -max 3.8 [get_ports roi_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports roi_ready]

# REGISTER PORT
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 12.5 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 12.5 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. The flow gives scan data 40% of each functional period.
# scan_en and test_mode change only between shifts and count from clk, so that their large fanout gets the whole
# core period and their paths into reg_clk flops are bounded as crossings.
if {$free_test_pins} {
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 3.4 $core_scan_in
  set_input_delay {*}$core_outside -min 0.0 $core_scan_in
  set_input_delay {*}$core_outside -max 0.0 $test_controls
  set_input_delay {*}$core_outside -min 0.0 $test_controls
  set_output_delay {*}$core_outside -max 3.4 $core_scan_out
  set_output_delay {*}$core_outside -min 0.0 $core_scan_out
  set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[8]}]
  set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[8]}]
  set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[8]}]
} else {
  # In functional mode the scan ports carry no data: scan_in reaches only idle scan inputs, and scan_out follows
  # the last flop of its chain. Their paths are bounded to one core period.
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay 8.51 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# REGISTER PORT CROSSINGS
# Request and acknowledge cross in two-flop synchronizers. Address, write flag and write data wait in reg_clk registers
# until the core takes them behind its synchronized request, and reg_rdata is loaded one reg_clk cycle after the
# synchronized acknowledge. Each path between the two clocks is bounded to one core period and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and released through reset synchronizers in their own domains.
# Their pin-to-register delay is bounded to one core period and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
