# GAP ECO TIMING AT ONE CORNER
# Run by 'make gap-route' once with CORNERS=slow (setup) and once with CORNERS=fast (hold), each session with only
# its own corner's Liberty and parasitics, as sign-off reads them (eco/llr_range/timing.tcl). Reports the paths
# into and out of the gap logic: the two spare flops and the east port's bit 2.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(FLOW_DIR) eco_procs.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "gap timing: one corner expected, CORNERS is '$corner'"
}
set report_file [open $::env(REPORTS_DIR)/gap_timing_$corner.rpt w]

# The flow leaves scan_en free so that shift paths get hold repair; sign-off holds it constant in both modes.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
extract $::env(RESULTS_DIR)/5_route.odb $corner

# NEW PATHS
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set ends [get_pins {spare_r2c16_dff/D spare_r2c18_dff/D u_packer/u_east/m_axis_tuser\[2\]$_SDFF_PN0_/D}]
set starts [get_pins {spare_r2c16_dff/CLK spare_r2c18_dff/CLK}]
if {[llength $ends] != 3 || [llength $starts] != 2} {
  error "gap timing: [llength $ends] end pins and [llength $starts] start pins found, 3 and 2 expected"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay $delay -group_path_count 5 -format end
foreach pin $ends {
  report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap input_pins}
  set line [format "%s corner: %s slack to %s %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_full_name $pin] [get_property $pin slack_$delay]]
  puts $line
  puts $report_file $line
}
foreach pin $starts {
  report_checks -path_delay $delay -from $pin -format full_clock_expanded -fields {slew cap input_pins}
}
set line [format "%s corner: worst %s slack %.3f ns, total %.3f ns; slew %d, capacitance %d, fanout %d" \
  $corner [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay] [total_negative_slack -$delay] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
puts $report_file $line
close $report_file
