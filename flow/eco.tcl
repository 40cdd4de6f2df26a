# ECO ON THE ROUTED DATABASE
# Reads the clock trim's database (5_2_route_trim.odb, flow/eco_clock.tcl), extracts it and reports timing and
# electrical checks at the slow and the fast corner, then mends antennas (flow/antenna_rounds.tcl) and the router's
# last markers. Only nets whose pins changed, or that the checker marks, lose their wires, and the router routes them
# again. The result is 5_2_route.odb, which the
# fill step reads. With nothing to mend, the database passes through unchanged. Run by 'make eco' through ORFS's run
# target.
# Timing is not repaired here: on the routed database a repair round legalizes its buffers far from their nets and
# makes setup and slew worse, and the repair at global route leaves sign-off's timing met.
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

# MACRO OUTPUT LOADS
# An SRAM output allows 64 fF, and the repair at global route can leave an output's buffer far enough from its pin to
# exceed that at sign-off's slow corner. A macro output over its limit whose
# only load is a buffer gets that buffer moved in front of the pin, just outside the macro's halo; the other cells
# are locked while it is legalized.
proc macro_output_misses {} {
  set block [ord::get_db_block]
  with_output_to_variable text {
    report_check_types -max_capacitance -violators
  }
  set moves {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $text] {
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      puts "ECO: $pin_name is over its capacitance limit and has no single buffer load"
      continue
    }
    lappend moves $iterm [[lindex $loads 0] getInst]
  }
  return $moves
}

set moves [macro_output_misses]
puts $report_file "macro outputs over their capacitance limit with a buffer to move: [expr {[llength $moves] / 2}]"
if {[llength $moves]} {
  set before [net_pins]
  set halo [expr {[ord::microns_to_dbu 12.0]}]
  set moved {}
  foreach {iterm buffer} $moves {
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    lassign [$buffer getLocation] x y
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$y < [$macro yMin]} {
      set y [expr {[$macro yMin] - $halo}]
    } elseif {$y > [$macro yMax]} {
      set y [expr {[$macro yMax] + $halo}]
    }
    $buffer setLocation $x $y
    dict set moved [$buffer getName] 1
    puts $report_file "moved [$buffer getName] to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  legalize_changed $moved
  destroy_changed $before
  global_route
  global_connect
  reroute
  write_db $::env(RESULTS_DIR)/5_2_eco_loads.odb
  extract $::env(RESULTS_DIR)/5_2_eco_loads.odb {slow fast}
  summary "macro output loads moved"
}

# SCAN ORDER AT SYNCHRONIZERS
# A synchronizer's first stage must feed one flop of its own clock and nothing else, and flow/scan_stitch.tcl keeps
# first stages off chain ends only. On release 1.8 a first stage was the last clk_div2 flop of chain 2, so its Q fed
# the lock-up latch to the next clock. Such a first stage gets the nearest flop before it in its chain that is not a
# first stage moved behind it, so that this flop launches into the latch: three scan pins change nets and the changed
# nets are routed again.
proc scan_driver {iterm} {
  # The cell behind a scan input, through buffers, with the load pin that the path takes on the cell's output net
  set load $iterm
  while 1 {
    set net [$load getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" || [[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
      return [list $inst $load]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set load $input
  }
}

set ::reset_nets {}
foreach bterm [$block getBTerms] {
  if {[string match rst_* [$bterm getName]]} {
    lappend ::reset_nets [$bterm getNet]
  }
}
for {set level 0} {$level < 3} {incr level} {
  foreach net $::reset_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $::reset_nets} {
          lappend ::reset_nets [$output getNet]
        }
      }
    }
  }
}
# A first stage takes its D from a reset port through at most three gates and feeds one D pin besides its scan path.
proc first_stage {inst scan_load} {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm D] getNet] ni $::reset_nets} {
    return 0
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $scan_load} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  return [expr {$loads eq "D"}]
}

set moves {}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] findMTerm GATE_N] eq "NULL"} continue
  lassign [scan_driver [$latch findITerm D]] first first_load
  if {$first eq "" || ![first_stage $first $first_load]} continue
  lassign [scan_driver [$first findITerm SCD]] moved moved_load
  while {$moved ne "" && [first_stage $moved $moved_load]} {
    lassign [scan_driver [$moved findITerm SCD]] moved moved_load
  }
  if {$moved eq "" || [[$moved getMaster] findMTerm SCD] eq "NULL"} {
    error "ECO: no flop to move behind the synchronizer first stage [$first getName] before [$latch getName]"
  }
  lappend moves [list $latch $first $first_load $moved $moved_load]
}
puts $report_file "synchronizer first stages that launch into a lock-up latch: [llength $moves]"
if {[llength $moves]} {
  set before [net_pins]
  foreach move $moves {
    lassign $move latch first first_load moved moved_load
    set moved_scan [$moved findITerm SCD]
    set into_moved [$moved_scan getNet]
    $moved_load disconnect
    $moved_load connect $into_moved
    $moved_scan disconnect
    $moved_scan connect [[$first findITerm Q] getNet]
    $first_load disconnect
    $first_load connect [[$moved findITerm Q] getNet]
    puts $report_file "[$moved getName] moved behind [$first getName], ahead of [$latch getName]"
  }
  destroy_changed $before
  global_route
  global_connect
  reroute
  write_db $::env(RESULTS_DIR)/5_2_eco_scan.odb
  extract $::env(RESULTS_DIR)/5_2_eco_scan.odb {slow fast}
  summary "scan order at synchronizers"
}

# CLOCK PIN SLEW
# A leaf buffer that the tree left far from some of its sinks gives them slow edges once the wire is routed: 234 ps at
# the slow corner (188 ps at the typical one, against sign-off's 150 ps) on release 1.8's clk_div2 reset synchronizers,
# 400 um from their leaf buffer, which the placement estimate had put under the tree stage's 130 ps. Register clock
# pins over 0.18 ns at the slow corner move to a twin of their leaf buffer, placed among them and fed from the leaf
# buffer's input, so that they keep their stage count and arrive within the plan's windows. A buffer of their own
# behind the leaf buffer, 0.12 ns later, put three clk_div2 pins at up to 3.402 ns against the window's 3.38. Pins
# whose driver is not a buffer get an sg13g2_buf_4 among them, as post_cts.tcl does before routing.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.18} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts $report_file "clock pins over 0.18 ns at the slow corner: [llength [concat {*}[dict values $slow_pins]]]"
if {[dict size $slow_pins]} {
  set before [net_pins]
  set changed {}
  set twins 0
  dict for {net_name pins} $slow_pins {
    # The database keeps the escapes of bracketed names, so each pin is taken from the timer's object itself.
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set driver ""
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      incr twins
      set twin [odb::dbInst_create $block [$driver getMaster] clock_pin_twin_$twins]
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      set twin_net [odb::dbNet_create $block clock_pin_twin_net_$twins]
      $twin_net setSigType CLOCK
      [$twin findITerm X] connect $twin_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $twin_net
      }
      dict set changed [$twin getName] 1
      puts $report_file "[llength $pins] clock pins of $net_name moved to [$twin getName], a twin of [$driver getName],\
        at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    } else {
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set buffer [get_full_name [get_cells [insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_4 \
        -location $location -buffer_name clock_pin_eco_buffer -net_name clock_pin_eco_net]]]
      dict set changed $buffer 1
      puts $report_file "[llength $pins] clock pins of $net_name behind $buffer at $location um"
    }
  }
  legalize_changed $changed
  global_connect
  destroy_changed $before
  global_route
  reroute
  write_db $::env(RESULTS_DIR)/5_2_eco_clock_pins.odb
  extract $::env(RESULTS_DIR)/5_2_eco_clock_pins.odb {slow fast}
  summary "clock pins mended"
}

# ANTENNAS
# flow/antenna_rounds.tcl gives every gate pin above 80% of its antenna limit a diode beside it, in up to six rounds,
# and stops the stage if a net still breaks the rule.
source [file join $::env(FLOW_DIR) antenna_rounds.tcl]
set near [antenna_rounds]
puts $report_file "nets above 80% of an antenna limit after the antenna rounds: $near"
summary "after the antenna rounds (timing from the last extraction)"

# ROUTING
# Nets that the router's checker still marks lose their wires and are routed again, at most twice. The router stops
# its own iterations early (flow/config.mk) and can leave a few spacing markers.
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

set marker_rerouted 0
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
  set marker_rerouted 1
}

# A net that a marker round routed again can break an antenna rule again, so the antenna rounds run once more.
if {$marker_rerouted} {
  puts $report_file "nets above 80% of an antenna limit after the marker rounds: [antenna_rounds]"
}
set antenna_nets [check_antennas]
puts $report_file "antenna nets at the end: $antenna_nets"
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break an antenna rule at the end of the stage"
}
close $report_file
write_db $::env(RESULTS_DIR)/5_2_route.odb
