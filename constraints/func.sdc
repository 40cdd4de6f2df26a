source /opt/signoff/sdc.tcl

# CLK_CORE
create_clock -name clk_core -period 11.428 [get_ports clk_core]

# DIVIDED CLOCKS
# The tree builder can clone a divider gate for a distant group of sinks, so each clock is put on the outputs of every
# copy of its gate, and its source is the clk_core port that all copies share.
set div2_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clock_reset/*div2*] -filter "direction == output"]
set div4_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clock_reset/*div4*] -filter "direction == output"]
# The divider gate passes the clk_core pulse that ends every second cycle, so clk_div2 rises with clk_core edge 1 and falls with edge 2.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $div2_outputs
# The same for every fourth cycle.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $div4_outputs

# CLOCK MARGINS
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: clk_core selected at the root mux, divider gates and reset synchronizers in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# WEST PORT
set west_inputs [get_ports s_axis_*]
set div2_arrival [at_mean_arrival clk_div2]
set_input_delay {*}$div2_arrival -max 10.3 $west_inputs
set_input_delay {*}$div2_arrival -min 1.0 $west_inputs

# EAST PORT
set east_outputs [get_ports m_axis_*]
set div4_arrival [at_mean_arrival clk_div4]
set_output_delay {*}$div4_arrival -max 18.3 $east_outputs
set_output_delay {*}$div4_arrival -min 1.0 $east_outputs

# NORTH PORTS ON CLK_CORE
set core_arrival [at_mean_arrival clk_core]
set core_inputs [get_ports {sync_strobe scan_in[*]}]
set core_outputs [get_ports {phase_div2 phase_div4 scan_out[*]}]
set_input_delay {*}$core_arrival -max 5.7 $core_inputs
set_input_delay {*}$core_arrival -min 1.0 $core_inputs
set_output_delay {*}$core_arrival -max 5.7 $core_outputs
set_output_delay {*}$core_arrival -min 1.0 $core_outputs

# RESETS
# The reset ports are asynchronous and enter only the first stage of each synchronizer. A release 1 ns ahead of a
# clock edge at the port must be taken at that edge, and the earliest register sees the edge about 2.4 ns after the
# port, so the path to the first stage is held to 3.4 ns.
set reset_ports [get_ports {rst_core_n rst_div2_n rst_div4_n}]
set_max_delay 3.4 -ignore_clock_latency -from $reset_ports
# Asynchronous ports have no hold relation to any clock, so only the bound above applies.
set_false_path -hold -from $reset_ports
