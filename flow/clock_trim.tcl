# CLOCK TRIM ON EXTRACTED PARASITICS (sourced by flow/eco.tcl)
# flow/post_cts.tcl pads and trims the clock tree on placement estimates, and the routed database, extracted, reads
# clk_core about 0.1 ns earlier, the inputs of the late taps 0.1 to 0.2 ns earlier, and clk_div2 about 0.07 ns later
# than those estimates. Here the routed
# database is measured at the slow corner on the extracted parasitics that eco.tcl has read, and the cells that the
# tree's padding owns are swapped until the arrivals lie in the windows of flow/clock_targets.tcl:
# - the clk_core root chain (clk_core_root_delay*), for the clk_core mean;
# - the cells from the root mux to each divider gate copy (its root buffer, repeaters and delay cells), for the mean
#   of that copy's sinks;
# - each late tap's delay chain, for its registers.
# A swapped cell keeps its nets and their extracted parasitics, so each candidate is timed on the extraction, and
# the arrivals after a swap equal those after reading the SPEF again. A tap that no swap
# brings into its window gets a delay cell more or one less; those nets have no parasitics until the next
# extraction, so each round ends with legalization, routing of the nets that changed and a new extraction, and the
# next round measures again.
source [file join $::env(FLOW_DIR) clock_targets.tcl]

set ::trim_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_8 sg13g2_buf_16}
# A swap may not slow the cell's output edge past this, at the slow corner (ns): these nets feed clock buffers, and the
# registers' clock pins are held to 150 ps at the typical corner.
set ::trim_slew_limit 0.4
# A root or copy group counts as trimmed within these distances of its target (ns), and a tap once its registers lie
# in the late-tap window. A tap inside the window is left alone, because a swap reads only the extracted wire it
# keeps, and the same tap can come out 0.07 ns later once legalized and routed, enough to break the clk_core skew.
set ::trim_root_tolerance 0.03
set ::trim_copy_tolerance 0.04

# Rising-edge arrival at a clock pin in ns, midway between early and late. The pin's arrival properties bring the
# arrivals up to date by themselves, where a worst_slack takes 2.2 s on this block; the session holds one corner and
# the clocks' first rising edges are at 0.
proc trim_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "clock trim: no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

# The divided clocks' latency up to their gates is kept from the last time that the clocks changed, so a swap on the
# path to a gate shows at the sinks only once the clocks are set propagated again.
proc trim_refresh {} {
  set_propagated_clock [get_clocks {clk_div2 clk_div4}]
}

proc trim_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [trim_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

proc db_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock pins below a net, through buffers, inverters, delay cells and clock gates: the sinks that the clock report
# counts (flops, latches and SRAM clock pins).
proc trim_tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm GATE]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[trim_tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [db_pin $iterm]
    }
  }
  return $sinks
}

# The single-input cell that drives an instance's input pin, or "".
proc trim_driver {inst term} {
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set cell [$driver getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
    return ""
  }
  return $cell
}

# GROUPS
# Each group is {label kind cells pins target}: kind root or copy is judged by the mean of its pins, a tap by the
# midpoint of its registers' arrivals.
proc trim_groups {} {
  set block [ord::get_db_block]
  set groups {}
  # clk_core root chain: from the first delay cell on, as post_cts.tcl built it.
  set root_cells {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_root_delay* [$inst getName]]} {
      lappend root_cells $inst
    }
  }
  if {![llength $root_cells]} {
    error "clock trim: no clk_core root delay cell"
  }
  set core_pins {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects \
      [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"] -filter "direction == input"]] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
      lappend core_pins $pin
    }
  }
  lappend groups [list clk_core_root root $root_cells $core_pins $::clock_mean(clk_core)]

  # Divider gate copies: the cells between the root mux and the gate's clock pin.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set clocks [lmap clock [get_property [db_pin $output] clocks] {get_name $clock}]
    set clock_name [lindex $clocks 0]
    if {$clock_name ni {clk_div2 clk_div4}} continue
    set cells {}
    set cell [trim_driver $inst CLK]
    while {$cell ne ""} {
      lappend cells $cell
      set cell [trim_driver $cell A]
    }
    lappend groups [list [$inst getName] copy $cells [trim_tree_sinks [$output getNet]] $::clock_mean($clock_name) \
      [db_pin [$inst findITerm CLK]]]
  }

  # Late taps: the buffer and the delay chain in front of it.
  lassign $::clock_window(late_tap) low high
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {late_tap\d+$} $name] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
    set cells {}
    set cell [trim_driver $inst A]
    while {$cell ne "" && [string match *late_tap*_delay* [$cell getName]]} {
      lappend cells $cell
      set cell [trim_driver $cell A]
    }
    lappend groups [list $name tap $cells [trim_tree_sinks [[$inst findITerm X] getNet]] [expr {($low + $high) / 2.0}]]
  }
  return $groups
}

# Distance of a group from its target in ns, whether it counts as trimmed, and its arrival. A divider copy is read
# exactly after its clocks are refreshed (1 to 4 s), or, with 'fast', as the arrival at its gate's clock pin plus the
# gate-to-sinks offset of the last exact reading: the gate's own delay then misses only the change of the edge at its
# clock pin.
proc trim_error {group {fast 0}} {
  lassign $group label kind cells pins target reference
  if {$kind eq "tap"} {
    set times [lmap pin $pins {trim_arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lassign $::clock_window(late_tap) window_low window_high
    set ok [expr {$low >= $window_low && $high <= $window_high}]
    return [list [expr {abs(($low + $high) / 2.0 - $target)}] $ok [expr {($low + $high) / 2.0}]]
  }
  if {$kind eq "copy" && $fast} {
    set mean [expr {[trim_arrival $reference] + $::trim_offset($label)}]
  } elseif {$kind eq "copy"} {
    trim_refresh
    set mean [trim_mean $pins]
    set ::trim_offset($label) [expr {$mean - [trim_arrival $reference]}]
  } else {
    set mean [trim_mean $pins]
  }
  set tolerance [expr {$kind eq "root" ? $::trim_root_tolerance : $::trim_copy_tolerance}]
  set error [expr {abs($mean - $target)}]
  list $error [expr {$error <= $tolerance}] $mean
}

proc trim_swap {inst master} {
  replace_cell [get_cells [$inst getName]] $master
}

# The masters that a cell may take: up to three steps either way along the list.
proc trim_choices {inst} {
  set current [[$inst getMaster] getName]
  set index [lsearch $::trim_masters $current]
  if {$index < 0} {
    return {}
  }
  lmap master [lrange $::trim_masters [expr {max(0, $index - 3)}] [expr {$index + 3}]] {
    expr {$master eq $current ? [continue] : $master}
  }
}

proc trim_slew_ok {insts} {
  foreach inst $insts {
    if {[get_property [sta::find_pin [$inst getName]/X] slew_max] > $::trim_slew_limit} {
      return 0
    }
  }
  return 1
}

# Single swaps of the group's cells, the best one kept, until the group is trimmed or no swap helps. Where no single
# swap helps, a root or divider copy group tries pairs of swaps, since a single step of a delay cell can be larger
# than the group's distance from its target (0.29 ns from dlygate4sd3 to dlygate4sd2).
proc trim_group_swaps {group} {
  lassign $group label kind cells pins target
  lassign [trim_error $group] error ok value
  set start $value
  set swaps 0
  while {!$ok && $swaps < 4} {
    set best {}
    set best_error $error
    foreach inst $cells {
      set current [[$inst getMaster] getName]
      foreach master [trim_choices $inst] {
        trim_swap $inst $master
        lassign [trim_error $group 1] candidate
        if {$candidate < $best_error - 0.002 && [trim_slew_ok [list $inst]]} {
          set best [list $inst $master]
          set best_error $candidate
        }
        trim_swap $inst $current
      }
    }
    if {![llength $best] && $kind ne "tap"} {
      for {set first 0} {$first < [llength $cells]} {incr first} {
        set inst [lindex $cells $first]
        set current [[$inst getMaster] getName]
        foreach master [trim_choices $inst] {
          trim_swap $inst $master
          foreach other [lrange $cells [expr {$first + 1}] end] {
            set other_current [[$other getMaster] getName]
            foreach other_master [trim_choices $other] {
              trim_swap $other $other_master
              lassign [trim_error $group 1] candidate
              if {$candidate < $best_error - 0.002 && [trim_slew_ok [list $inst $other]]} {
                set best [list $inst $master $other $other_master]
                set best_error $candidate
              }
              trim_swap $other $other_current
            }
          }
          trim_swap $inst $current
        }
      }
    }
    if {![llength $best]} break
    foreach {inst master} $best {
      puts [format "clock trim: %s %s %s -> %s" $label [$inst getName] [[$inst getMaster] getName] $master]
      trim_swap $inst $master
      dict set ::trim_changed [$inst getName] 1
    }
    incr swaps
    lassign [trim_error $group] error ok value
  }
  puts [format "clock trim: %s (%s) %.3f -> %.3f ns, target %.3f, %d swaps%s" $label $kind $start $value $target $swaps \
    [expr {$ok ? "" : ", still out"}]]
  return $ok
}

# A tap that swaps leave out of its window: one delay cell more in front of the buffer when it is early, the cell
# next to the buffer removed when it is late.
proc trim_tap_chain {group} {
  lassign $group label kind cells pins target
  lassign [trim_error $group] error ok value
  if {$ok} {
    return 0
  }
  set block [ord::get_db_block]
  set tap [$block findInst $label]
  if {$value < $target && [llength $cells] < 2} {
    set wanted [expr {$target - $value}]
    set master [expr {$wanted < 0.17 ? "sg13g2_buf_1" : $wanted < 0.32 ? "sg13g2_dlygate4sd1_1" : \
      $wanted < 0.47 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1"}]
    set location [lmap coordinate [$tap getLocation] {ord::dbu_to_microns $coordinate}]
    set input [get_pins [get_full_name [get_cells $label]]/A]
    # insert_buffer puts the level in front of the names itself.
    set name [file tail $label]
    set inserted [insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
      -buffer_cell $master -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
    dict set ::trim_changed [get_full_name [get_cells $inserted]] 1
    puts [format "clock trim: %s at %.3f ns, %s inserted" $label $value $master]
    return 1
  }
  if {$value > $target && [llength $cells] > 0} {
    set leaf [lindex $cells 0]
    puts [format "clock trim: %s at %.3f ns, %s removed" $label $value [$leaf getName]]
    remove_buffers [get_cells [$leaf getName]]
    return 1
  }
  return 0
}

# One round: measure, swap, then change chains. Returns the number of groups out of their target before the round's
# edits, and the count of edits in ::trim_edits.
proc trim_round {round} {
  set ::trim_changed {}
  set ::trim_edits 0
  worst_slack -max
  set groups [trim_groups]
  set misses 0
  foreach group $groups {
    lassign [trim_error $group] error ok value
    if {!$ok} {
      incr misses
    }
  }
  puts "clock trim, round $round: $misses of [llength $groups] groups out before the edits"
  if {$misses == 0} {
    return 0
  }
  # Root and copies first, since the root moves every tap.
  set chain_groups {}
  foreach kind {root copy tap} {
    foreach group $groups {
      if {[lindex $group 1] ne $kind} continue
      if {![trim_group_swaps $group] && $kind eq "tap"} {
        lappend chain_groups $group
      }
    }
  }
  set ::trim_edits [dict size $::trim_changed]
  foreach group $chain_groups {
    incr ::trim_edits [trim_tap_chain $group]
  }
  return $misses
}

# Arrivals of the three clocks and the taps at the trim corner, for the report.
proc trim_summary {label} {
  worst_slack -max
  set line "clock trim $label:"
  set groups [trim_groups]
  foreach group $groups {
    lassign $group name kind cells pins
    if {$kind eq "root"} {
      set times [lmap pin $pins {trim_arrival $pin}]
      append line [format " clk_core mean %.3f ns, %.3f to %.3f ns;" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  set tap_times {}
  set tap_misses 0
  foreach group $groups {
    lassign $group name kind cells pins
    lassign [trim_error $group] error ok value
    if {$kind eq "copy"} {
      append line [format " %s mean %.3f ns;" $name $value]
    } elseif {$kind eq "tap"} {
      lappend tap_times {*}[lmap pin $pins {trim_arrival $pin}]
      if {!$ok} {
        incr tap_misses
      }
    }
  }
  if {[llength $tap_times]} {
    append line [format " taps %.3f to %.3f ns, %d out" [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times] \
      $tap_misses]
  }
  puts $line
  return $line
}
