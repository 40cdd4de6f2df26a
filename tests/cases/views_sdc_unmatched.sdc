create_clock -name clk_core -period 11.4280 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.3400 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 1.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {sync_stobe}]
set_input_delay 5.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_clock_reset/no_such_register/CLK}] [get_ports {sync_strobe}]
