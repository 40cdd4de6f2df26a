# CLOCK TRIM ON THE ROUTED DATABASE
# The first step of the ECO stage: reads the detailed router's database (5_2_route_drt.odb) and writes
# 5_2_route_trim.odb, which flow/eco.tcl reads. flow/clock_trim.tcl measures the clock arrivals at the slow corner on
# the extraction and swaps the padding's cells until they lie in their windows. Each round with edits legalizes only
# the cells that it changed, routes the nets whose pins changed and extracts again; at most three rounds.
# The session loads the slow corner alone (the Makefile gives ORFS CORNERS=slow): with both corners loaded, the
# divided clocks' latency up to their gates mixes the corners and reads the divided sinks up to 0.8 ns early at the
# slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set report_file [open $::env(REPORTS_DIR)/5_2_eco_clock.rpt w]
source [file join $::env(FLOW_DIR) eco_procs.tcl]
# The names that the final stage gives (flow/final_names.tcl) are given here, before the first extraction, since a
# SPEF reader finds no net with a doubled level, and the late-tap chain nets would have no parasitics. Once the
# router has run in this session a rename stops it (DRT-0297), so the trim names its own cells without the doubled
# level.
source [file join $::env(FLOW_DIR) final_names.tcl]
write_db $::env(RESULTS_DIR)/5_2_trim.odb
extract $::env(RESULTS_DIR)/5_2_trim.odb slow

source [file join $::env(FLOW_DIR) clock_trim.tcl]
puts $report_file [trim_summary "before"]
for {set round 1} {$round <= 3} {incr round} {
  set before [net_pins]
  trim_round $round
  if {$::trim_edits == 0} break
  # The nets whose pins changed lose their wires, and a global route of the whole block gives them guides; the
  # detailed router keeps every net that still has its wires. An incremental global route around the edits stops
  # with GRT-0703 (no segment at a pin's position) here, whether the wires are destroyed before or after it ends.
  legalize_changed $::trim_changed
  destroy_changed $before
  global_route
  global_connect
  reroute
  write_db $::env(RESULTS_DIR)/5_2_trim.odb
  extract $::env(RESULTS_DIR)/5_2_trim.odb slow
  puts $report_file [trim_summary "after round $round"]
  flush $report_file
}

puts $report_file [trim_summary "at the end"]
close $report_file
write_db $::env(RESULTS_DIR)/5_2_route_trim.odb
