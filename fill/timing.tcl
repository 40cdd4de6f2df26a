# TIMING WITH THE FILL
# One mode at one corner a session, with only that corner's Liberty and the views' SPEF of the corner, which
# scripts/abstract/extract.tcl extracts with the fill as grounded metal. Setup is read at the slow corner and hold at
# the fast one, against the mode's own SDC (uncertainty and 5% OCV). A negative slack, or a slew or capacitance
# violation, fails the check. Fanout is printed only: the fill changes no connection, and the Liberty limit of 8
# that this session applies to every pin reads 67 pins over it on release 1.3's database, which sign-off passes.
foreach lib $::env(FILL_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_TIMING_ODB)
read_spef $::env(FILL_TIMING_SPEF)
set ::clock_tree_built 1
source $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FILL_TIMING_SPEF)

set corner $::env(FILL_TIMING_CORNER)
set mode $::env(FILL_TIMING_MODE)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# WORST PATHS
report_checks -path_delay $delay -group_path_count 3 -format end
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins}
# -max_fanout stays in this report: without it this OpenROAD build crashed (signal 11) once the report was done.
report_check_types -max_slew -max_capacitance -max_fanout -violators

set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "fill timing: %s %s worst %s slack %.4f ns, slew and capacitance violations %d, pins over the fanout limit %d" \
  $mode $corner $check $slack $violations [sta::max_fanout_violation_count]]
if {$slack < 0 || $violations > 0} {
  puts "FILL TIMING FAIL"
  exit 1
}
puts "FILL TIMING PASS"
