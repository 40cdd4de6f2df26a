source /opt/signoff/sdc.tcl
create_clock -name clk_core -period 11.428 [get_ports clk_core]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.7 [get_ports sync_strobe]
