source /opt/signoff/sdc.tcl

# SCAN_CLK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# CLOCK MARGINS
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: scan_clk selected at the root mux, both divider gates held open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 16.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_arrival -min 1.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_arrival -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_arrival -min 1.0 [get_ports scan_out[*]]

# OTHER PORTS
set other_inputs [get_ports {sync_strobe s_axis_*}]
set other_outputs [get_ports {phase_div2 phase_div4 m_axis_*}]
set_input_delay {*}$scan_arrival -max 16.0 $other_inputs
set_input_delay {*}$scan_arrival -min 1.0 $other_inputs
set_output_delay {*}$scan_arrival -max 16.0 $other_outputs
set_output_delay {*}$scan_arrival -min 1.0 $other_outputs

# RESETS
# In shift the synchronizers pass the reset ports straight to the registers, and the tester holds them inactive. The
# path is held to the budget of the other shift-mode inputs.
set reset_ports [get_ports {rst_core_n rst_div2_n rst_div4_n}]
set_max_delay 16.0 -ignore_clock_latency -from $reset_ports
# Asynchronous ports have no hold relation to scan_clk, so only the bound above applies.
set_false_path -hold -from $reset_ports
