# ECO TIMING AT ONE CORNER
# Run by 'make eco-route' once with CORNERS=slow (setup) and once with CORNERS=fast (hold), so that each session has
# only its own corner's Liberty and parasitics, as sign-off reads them. With both corners loaded, release 1.2's ECO
# stage read hold at -0.148 ns where sign-off read +0.035.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(FLOW_DIR) eco_procs.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "ECO timing: one corner expected, CORNERS is '$corner'"
}
set report_file [open $::env(REPORTS_DIR)/eco_llr_range_timing_$corner.rpt w]

# The flow leaves scan_en free so that shift paths get hold repair; sign-off holds it constant in both modes.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
extract $::env(RESULTS_DIR)/5_route.odb $corner

# REPORTS
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay $delay -group_path_count 5 -format end
set lane_pins [get_pins {u_demapper/llr_data*/D}]
if {[llength $lane_pins] != 25} {
  error "ECO timing: [llength $lane_pins] llr_data D pins found, 25 expected"
}
report_checks -path_delay $delay -to $lane_pins -format full_clock_expanded
set lane_slack [tcl::mathfunc::min {*}[lmap pin $lane_pins {get_property $pin slack_$delay}]]
set line [format "%s corner: worst %s slack %.3f ns, total %.3f ns, llr_data D pins %.3f ns; slew %d, capacitance %d, fanout %d" \
  $corner [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay] [total_negative_slack -$delay] \
  $lane_slack \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
puts $report_file $line
close $report_file
