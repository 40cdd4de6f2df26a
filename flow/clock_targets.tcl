# CLOCK TARGETS
# Slow corner, in ns, each arrival midway between early and late. doc/plan.rst (Clock tree) derives the windows from
# the means and the two skew limits. flow/post_cts.tcl pads into them and scripts/clock_report.tcl checks them.
set clock_mean(clk_core) 2.7
set clock_mean(clk_div2) 3.2
set clock_mean(clk_div4) 3.2
set clock_mean_tolerance 0.1
set clock_skew_limit 0.6
set clock_crossing_limit 0.5

# WINDOWS
# Every clk_core sink, SRAM clock pins included, lies in clk_core's window. The SRAM clock pins sit at its early end
# and the crossing registers of clk_core at its late end, each within 0.5 ns of every divided pin.
set clock_window(clk_core) {2.45 3.05}
set clock_window(sram) {2.45 2.65}
set clock_window(late_tap) {2.88 3.05}
set clock_window(clk_div2) {3.08 3.38}
set clock_window(clk_div4) {3.08 3.38}
