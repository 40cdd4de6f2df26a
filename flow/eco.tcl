# ECO ON THE ROUTED DATABASE
# Reads the clock trim's database (5_2_route_trim.odb, flow/eco_clock.tcl), extracts it and reports timing and electrical checks at
# the slow and the fast corner, then mends antennas and the router's last markers. Only nets whose pins changed, or
# that the checker marks, lose their wires, and the router routes them again. The result is 5_2_route.odb, which the
# fill step reads. With nothing to mend, the database passes through unchanged. Run by 'make eco' through ORFS's run
# target.
# Timing is not repaired here. A repair round on this database made setup and slew worse in runs r07 and r08,
# because its buffers were legalized up to 500 sites from their nets, and the repair at global route has met timing
# at sign-off since run r10.
source $::env(SCRIPTS_DIR)/load.tcl
# 5_1_grt.sdc holds the constraints as post_cts.tcl read them with the tree built. Reading func.sdc again here made
# the fanout count crash (sta::CheckFanouts).
load_design 5_2_route_trim.odb 5_1_grt.sdc
# The flow leaves scan_en free so that shift paths get hold repair; sign-off holds it constant in both modes, so its
# own paths to the scan enable pins are not timed here.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
source [file join $::env(FLOW_DIR) eco_procs.tcl]

# report_check_types goes first: the violation counts crashed in a session that had not run it.
proc summary {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  set line [format "%s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d, antenna nets %d" $label \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] [check_antennas]]
  puts $line
  puts $::report_file $line
  flush $::report_file
}

extract $::env(RESULTS_DIR)/5_2_route_trim.odb {slow fast}
summary "routed, clock trimmed"

# ANTENNAS
# Up to four rounds: each repair reroutes the nets that it gave diodes, and a rerouted net can break the rule again.
# In run r10 two rounds left one net (u_memory/column_data[160], Metal3 at a ratio of 551 against 200 at sign-off),
# after 23 and then 3 nets had been mended.
for {set round 1} {$round <= 4 && [check_antennas] > 0} {incr round} {
  set before [net_pins]
  global_route -start_incremental
  repair_antennas -iterations 1 -ratio_margin 10
  check_placement -verbose
  global_route -end_incremental
  global_connect
  route_changed $before
  summary "after antenna round $round (timing from the last extraction)"
}

# ROUTING
# Nets that the router's checker still marks lose their wires and are routed again, at most twice. In run r07 the
# router stopped its own iterations with 17 spacing markers, mostly beside the non-default-rule clock nets.
proc marked_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "ECO: net $name in $file is not in the database"
      }
      if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}

for {set round 1} {$round <= 2} {incr round} {
  set marker_file $::env(REPORTS_DIR)/5_2_eco_drc_$round.rpt
  drt::check_drc -output_file $marker_file
  set nets [marked_nets $marker_file]
  puts $report_file "routing round $round: [llength $nets] nets with markers"
  if {[llength $nets] == 0} break
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  reroute
}

# What the marker rounds' rerouting left for antennas is reported, not repaired.
puts $report_file "antenna nets at the end: [check_antennas]"
close $report_file
write_db $::env(RESULTS_DIR)/5_2_route.odb
