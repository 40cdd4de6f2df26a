# INSERTION DELAY
# Means at the slow corner, in ns. The placement constraints are still loaded here, and their generated clocks keep
# the latency that the divider gates had before they were moved. They are deleted, so that clk_core runs through the
# gates and every arrival counts from the clk_core port. The constraints are read again below.
# The divided targets sit 0.08 ns under the plan's 3.2 ns, since the finished tree database reads the divided means
# about 0.1 ns above the padded value.
source [file join $::env(FLOW_DIR) clock_targets.tcl]
set core_target $clock_mean(clk_core)
set divided_target [expr {$clock_mean(clk_div2) - 0.08}]
set ::tolerance 0.05
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins below a net, through buffers, inverters and clock gates, leaving out the gates given. The builder's
# dummy loads have no output net and drop out.
proc tree_sinks {net {skip {}}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {[$inst getName] in $skip} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm GATE]} continue
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet] $skip]
      }
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Rising-edge arrival in ns at a pin, midway between early and late. Timing must be up to date.
proc pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (slow|default) .*\(clock prop\)} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clock arrival at $name"
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Mean arrival over the pins, after a timing update.
proc mean_arrival {pin_names} {
  worst_slack -max
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [pin_arrival $name]}]
  }
  expr {$total / [llength $pin_names]}
}

# Pin objects from names, one at a time, because a list of names with escaped brackets does not match as a whole.
proc pin_objects {names} {
  concat {*}[lmap name $names {get_pins $name}]
}

# Delay cells in front of the load pins until the mean of the sinks reaches the target. A cell that overshoots is
# swapped for the next smaller one.
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
proc pad_to_target {net_name load_pins sinks target location name} {
  set count 0
  set mean [mean_arrival $sinks]
  while {$mean < $target - $::tolerance} {
    if {$count == 12} {
      error "$name: still [format %.3f $mean] ns after $count delay cells"
    }
    set inserted ""
    foreach cell $::delay_cells {
      if {$inserted eq ""} {
        set inserted [insert_buffer -net $net_name -load_pins $load_pins -buffer_cell $cell -location $location \
          -buffer_name ${name}_delay -net_name ${name}_delay_net]
      } else {
        replace_cell [get_cells $inserted] $cell
      }
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
      if {$mean <= $target + $::tolerance} break
    }
    incr count
    set load_pins [get_pins -of_objects [get_cells $inserted] -filter "direction == input"]
    set net_name [get_full_name [get_nets -of_objects $load_pins]]
  }
  puts [format "%s: %d delay cells, mean %.3f ns" $name $count $mean]
}

# ROOT
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $root_mux -filter "direction == output"]]]]
set root_location [lmap coordinate [[$block findInst [get_full_name $root_mux]] getLocation] {ord::dbu_to_microns $coordinate}]

# DIVIDER GATES AND DETACHED SINKS
# cts_dividers.tcl took the divider gates and the distant divided sinks off their nets before the tree was built. A
# clone of a gate shares the original's enable net and is found by it.
set divider_copies {}
foreach clock_name {clk_div2 clk_div4} {
  foreach source [get_property [get_clocks $clock_name] sources] {
    set gate [$block findInst [get_full_name [get_cells -of_objects $source]]]
    foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend divider_copies $clock_name [[$iterm getInst] getName]
      }
    }
  }
}
set all_copies [concat {*}[dict values $divider_copies]]
set detached_sinks {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst detached_clock]
  if {$property ne "NULL" && [$inst getName] ni $all_copies} {
    dict lappend detached_sinks [$property getValue] [$inst getName]
  }
}
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

# CLOCK FANOUT
# Ahead of the padding, so that the padded means include the added stages.
source [file join $::env(FLOW_DIR) clock_fanout.tcl]
set fanout_roots [list $root_net]
foreach name $all_copies {
  lappend fanout_roots [[[$block findInst $name] findITerm GCLK] getNet]
}
set fanout_buffers [split_clock_fanout $fanout_roots]
estimate_parasitics -placement
puts "clock fanout: $fanout_buffers buffers added, $::clock_dummies_removed dummy loads removed"

# CLK_CORE ROOT DELAY
# Delay cells go between the root mux and the builder's root buffers, ahead of the divider gates joining the root.
set core_sinks [tree_sinks $root_net $all_copies]
set core_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
pad_to_target [$root_net getName] [pin_objects $core_loads] $core_sinks $core_target $root_location clk_core_root

# Repeaters every 250 um on the clock wire from a root buffer to a distant gate, as the tree builder spaces its own
# buffers, along the path down from the root to the gate's row and then across. Without them the placement estimate
# of the long wire to the clk_div4 gate is far above the extracted routed delay, so the routed clk_div4 mean comes
# out early.
proc repeat_wire {load_pin from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set down [expr {abs($y1 - $y0)}]
  set across [expr {abs($x1 - $x0)}]
  set count [expr {int(($down + $across) / 250.0)}]
  set load [get_pins $load_pin]
  for {set step $count} {$step >= 1} {incr step -1} {
    set distance [expr {($down + $across) * $step / ($count + 1.0)}]
    if {$distance <= $down} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? $distance - $down : $down - $distance)}] $y1]
    }
    set inserted [insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
      -buffer_cell sg13g2_buf_8 -location $location -buffer_name ${name}_repeater -net_name ${name}_repeater_net]
    set load [get_pins [get_full_name [get_cells $inserted]]/A]
  }
  return $count
}

# DIVIDED CLOCK ROOTS
# Each copy is fed from a small buffer of its own at the root mux, which keeps the load on the mux low, with delay
# cells next to the gate. The detached sinks get a copy of their gate of their own, placed among them and fed in the
# same way, so that no long wire hangs on a gate output. constraints/func.sdc puts the divided clock on every copy.
dict for {clock_name copies} $divider_copies {
  foreach name $copies {
    set gate [$block findInst $name]
    [$gate findITerm CLK] connect $root_net
    estimate_parasitics -placement
    set gate_clock [get_pins $name/CLK]
    insert_buffer -net [$root_net getName] -load_pins $gate_clock -buffer_cell sg13g2_buf_4 -location $root_location \
      -buffer_name ${clock_name}_root -net_name ${clock_name}_root_net
    set gate_location [lmap coordinate [$gate getLocation] {ord::dbu_to_microns $coordinate}]
    puts "$name: [repeat_wire $name/CLK $root_location $gate_location $clock_name] repeaters"
    estimate_parasitics -placement
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    pad_to_target [get_full_name [get_nets -of_objects $gate_clock]] $gate_clock $sinks $divided_target $gate_location $clock_name
  }
}
dict for {net_name names} $detached_sinks {
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  # The copy's nets have no '/', which a SPEF reader takes for a level of hierarchy. The copy itself takes the level
  # of the divider gates, u_clock_reset, since constraints/func.sdc finds the gates by *u_clock_reset/*div2* and
  # *div4*; under another name the registers behind it would be timed as clk_core sinks at this stage.
  set far_name far_[string map {/ _} $net_name]
  set copy [odb::dbInst_create $block [$gate getMaster] u_clock_reset/$far_name]
  foreach term {GATE SCE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set far_net [odb::dbNet_create $block ${far_name}_net]
  [$copy findITerm GCLK] connect $far_net
  set pins {}
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    set pin [[odb::dbStringProperty_find $inst detached_pin] getValue]
    [$inst findITerm $pin] connect $far_net
    lappend pins $name/$pin
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect $root_net
  estimate_parasitics -placement
  set copy_clock [get_pins [$copy getName]/CLK]
  insert_buffer -net [$root_net getName] -load_pins $copy_clock -buffer_cell sg13g2_buf_4 -location $root_location \
    -buffer_name far_root -net_name far_root_net
  set location [lmap coordinate [$copy getLocation] {ord::dbu_to_microns $coordinate}]
  puts "$far_name: [repeat_wire [$copy getName]/CLK $root_location $location $far_name] repeaters"
  estimate_parasitics -placement
  pad_to_target [get_full_name [get_nets -of_objects $copy_clock]] $copy_clock $pins $divided_target $location $far_name
  lappend all_copies [$copy getName]
}

# LATE TAPS
# The clk_core registers that launch to or capture from a divided register move to taps of their own on their leaf
# net, at most four registers a tap, each tap an sg13g2_buf_4 behind a chain of delay cells. A delay cell drives only
# its tap's buffer, since its own output slew at seven or eight clock pins is near 190 ps. The chains are
# chosen from the shortfall, then measured after legalization and trimmed until every tap's registers lie in the
# late-tap window.
set divided_sinks {}
foreach name $all_copies {
  lappend divided_sinks {*}[tree_sinks [[[$block findInst $name] findITerm GCLK] getNet]]
}
set divided_cells [lmap pin $divided_sinks {get_cells [file dirname $pin]}]
set core_sinks [tree_sinks $root_net $all_copies]
foreach pin $core_sinks {
  set core_clock_pin([string map {\\ ""} [file dirname $pin]]) $pin
}
set core_cells [lmap pin $core_sinks {expr {[string match */A_CLK $pin] ? [continue] : [get_cells [file dirname $pin]]}}]
set crossing {}
foreach {from to} [list $core_cells $divided_cells $divided_cells $core_cells] {
  foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set instance [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
      if {[info exists core_clock_pin($instance)]} {
        set clock_pin $core_clock_pin($instance)
        dict set crossing [[[$block findITerm $clock_pin] getNet] getName] $clock_pin 1
      }
    }
  }
}

# Arrival window of the taps, and chains in order of delay. The delays are first guesses, replaced by the mean of
# each cell's measured delay after every round.
lassign $clock_window(late_tap) late_low late_high
set late_target [expr {($late_low + $late_high) / 2.0}]
lassign $clock_window(late_tap) ::late_low ::late_high
set ::late_target $late_target
set chain_ladder {
  {}
  {sg13g2_buf_1}
  {sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd3_1 sg13g2_buf_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}
set cell_delay {sg13g2_buf_1 0.09 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd3_1 0.55}

proc chain_delay {chain} {
  set total 0.0
  foreach cell $chain {
    set total [expr {$total + [dict get $::cell_delay $cell]}]
  }
  return $total
}

# The ladder step whose delay comes closest to the one wanted.
proc closest_chain {wanted} {
  set best 0
  set best_error inf
  for {set step 0} {$step < [llength $::chain_ladder]} {incr step} {
    set error [expr {abs([chain_delay [lindex $::chain_ladder $step]] - $wanted)}]
    if {$error < $best_error} {
      set best $step
      set best_error $error
    }
  }
  return $best
}

# A replace_cell or remove_buffers leaves the parasitics estimate in a state in which the next insert_buffer stops
# with EST-0104 (inconsistent parasitics state), so the estimate is redone
# before the next edit.
set ::parasitics_stale 0
proc edit_ready {} {
  if {$::parasitics_stale} {
    estimate_parasitics -placement
    set ::parasitics_stale 0
  }
}

# Rebuilds a tap's chain to the given cells, keeping the instances that it can. Cells are added and removed at the
# leaf end of the chain.
proc set_chain {tap cells location} {
  set chain [dict get $::tap_chain $tap]
  while {[llength $chain] > [llength $cells]} {
    edit_ready
    remove_buffers [get_cells [lindex $chain 0]]
    set ::parasitics_stale 1
    set chain [lrange $chain 1 end]
  }
  while {[llength $chain] < [llength $cells]} {
    set head [expr {[llength $chain] ? [lindex $chain 0] : $tap}]
    set input [get_pins $head/A]
    edit_ready
    set inserted [insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
      -buffer_cell [lindex $cells 0] -location $location -buffer_name ${tap}_delay -net_name ${tap}_delay_net]
    set chain [linsert $chain 0 [get_full_name [get_cells $inserted]]]
  }
  foreach name $chain cell $cells {
    if {[get_property [get_cells $name] ref_name] ne $cell} {
      edit_ready
      replace_cell [get_cells $name] $cell
      set ::parasitics_stale 1
    }
  }
  dict set ::tap_chain $tap $chain
}

# TAPS
# Groups of at most four registers of one leaf net, in order of position.
set ::cell_delay $cell_delay
set ::chain_ladder $chain_ladder
set ::tap_chain {}
set ::tap_pins {}
set ::tap_step {}
set ::tap_location {}
worst_slack -max
dict for {leaf pins} $crossing {
  set pins [dict keys $pins]
  set keyed [lmap pin $pins {list {*}[[$block findInst [file dirname $pin]] getLocation] $pin}]
  set pins [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  for {set first 0} {$first < [llength $pins]} {incr first 4} {
    set group [lrange $pins $first [expr {$first + 3}]]
    set xs [lmap pin $group {lindex [[$block findInst [file dirname $pin]] getLocation] 0}]
    set ys [lmap pin $group {lindex [[$block findInst [file dirname $pin]] getLocation] 1}]
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $group {pin_arrival $pin}]] / [llength $group]}]
    set tap [insert_buffer -net $leaf -load_pins [pin_objects $group] -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name late_tap -net_name late_tap_net]
    set tap [get_full_name [get_cells $tap]]
    dict set ::tap_chain $tap {}
    dict set ::tap_pins $tap $group
    dict set ::tap_location $tap $location
    # The tap's own buffer adds about 0.1 ns.
    set step [closest_chain [expr {$late_target - $arrival - 0.1}]]
    set_chain $tap [lindex $chain_ladder $step] $location
    dict set ::tap_step $tap $step
  }
}

# CLOCK PIN SLEW
# A leaf net that reaches far sinks gives them slow edges, up to 144 ps at the typical corner behind a leaf buffer
# with 190 fF of wire. Clock
# pins over 0.14 ns at the slow corner (about 130 ps at the typical corner on such wire-dominated nets) get a buffer
# of their own among them. The buffer goes to the mean of the pins themselves, not of their cells' origins, since an
# SRAM's clock pin lies hundreds of microns from its macro's origin.
proc pin_xy {pin} {
  set name [string map {\\ ""} $pin]
  set iterm [[[ord::get_db_block] findInst [file dirname $name]] findITerm [file tail $name]]
  return [lrange [$iterm getAvgXY] 1 2]
}

estimate_parasitics -placement
worst_slack -max
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.14} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
dict for {net_name pins} $slow_pins {
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
  set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  insert_buffer -net $net_name -load_pins [pin_objects $pins] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name clock_pin_buffer -net_name clock_pin_net
}
puts "clock pin slew: [llength [concat {*}[dict values $slow_pins]]] pins over 0.14 ns on [dict size $slow_pins] nets given a buffer"

# TRIM
# The clk_core root chain and the late taps are measured and trimmed together, once before the repair and once after
# it, because legalizing the hold buffers can move taps and their delay cells up to 100 um, 0.1 to 0.3 ns late, and
# drift the clk_core mean over the padded value. Each round
# legalizes and measures. The last root delay cell is swapped for the cell that brings the clk_core mean closest to
# its target, and every tap out of its window moves by the ladder step that comes closest to the window's middle, at
# least one step. A tap whose chain is empty and still late is removed. The last root delay cell drives the long wire
# to the tree's root buffer (about 80 fF), so its delay follows its drive more than its type: it
# moves one step a round along a ladder from the slowest delay cell to the strongest buffer, in the direction that
# the clk_core mean asks for. Hold at the crossings is repaired again after
# global routing.
# The tree builder balances a gated branch against the free ones coarsely, and on release 1.8's tree database the
# branches of three modcod-table entry gates came out at 2.450 to 2.467 ns, one clock pin 0.5 ps under clk_core's
# window (run r32). Each round therefore also measures every clk_core clock gate's branch, and a gate whose earliest
# clock pin lies less than early_margin above the window gets a buffer in front of its clock input, placed at the
# gate, about 0.1 ns; a branch still early gets another. The margin covers the drift that legalizing the repair
# buffers brings after the trim. Gates are judged only in a round that leaves the root chain alone, since a root
# swap moves every branch.
proc root_chain {} {
  set chain {}
  set net $::root_net
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_core_root_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain [$next getName]
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

proc trim_clock_tree {label} {
  for {set round 1} {$round <= 8} {incr round} {
    edit_ready
    detailed_placement
    estimate_parasitics -placement
    set ::parasitics_stale 0
    worst_slack -max
    set measured {}
    set chains [dict values $::tap_chain]
    lappend chains [root_chain]
    foreach chain $chains {
      foreach name $chain {
        set delay [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
        dict lappend measured [get_property [get_cells $name] ref_name] $delay
      }
    }
    dict for {cell delays} $measured {
      dict set ::cell_delay $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }

    # Every arrival is read before the first edit of the round, since an edit leaves the timing to be updated.
    set tap_arrivals {}
    dict for {tap group} $::tap_pins {
      dict set tap_arrivals $tap [lmap pin $group {pin_arrival $pin}]
    }

    set gate_arrivals {}
    dict for {gate sinks} $::gate_sinks {
      dict set gate_arrivals $gate [tcl::mathfunc::min {*}[lmap pin $sinks {pin_arrival $pin}]]
    }

    # Root
    set mean [mean_arrival $::core_sinks]
    set root_miss [expr {abs($mean - $::core_target) > $::root_tolerance}]
    if {$root_miss} {
      set chain [root_chain]
      set last [lindex $chain end]
      set index [lsearch $::root_ladder [get_property [get_cells $last] ref_name]]
      set index [expr {$mean > $::core_target ? $index + 1 : $index - 1}]
      edit_ready
      if {$index >= [llength $::root_ladder] && [llength $chain] > 1} {
        remove_buffers [get_cells $last]
      } elseif {$index < 0} {
        insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $last/X]]] \
          -load_pins [get_pins -of_objects [get_nets -of_objects [get_pins $last/X]] -filter "direction == input"] \
          -buffer_cell [lindex $::root_ladder end] -location $::root_location -buffer_name clk_core_root_delay \
          -net_name clk_core_root_delay_net
      } elseif {$index < [llength $::root_ladder]} {
        replace_cell [get_cells $last] [lindex $::root_ladder $index]
      }
      set ::parasitics_stale 1
    }

    # Taps
    set misses 0
    set low inf
    set high -inf
    dict for {tap arrivals} $tap_arrivals {
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set low [expr {min($low, $earliest)}]
      set high [expr {max($high, $latest)}]
      if {$earliest >= $::late_low && $latest <= $::late_high} continue
      incr misses
      if {[dict get $::tap_step $tap] < 0} continue
      set step [dict get $::tap_step $tap]
      set wanted [expr {[chain_delay [lindex $::chain_ladder $step]] + $::late_target - ($earliest + $latest) / 2.0}]
      set next [closest_chain $wanted]
      if {$next == $step} {
        set next [expr {$latest > $::late_high ? $step - 1 : min([llength $::chain_ladder] - 1, $step + 1)}]
      }
      if {$next == $step} continue
      if {$next < 0} {
        if {$root_miss} continue
        edit_ready
        remove_buffers [get_cells $tap]
        set ::parasitics_stale 1
        dict set ::tap_chain $tap {}
      } else {
        set_chain $tap [lindex $::chain_ladder $next] [dict get $::tap_location $tap]
      }
      dict set ::tap_step $tap $next
    }
    # Gated branches
    set early 0
    set earliest_gate inf
    dict for {gate earliest} $gate_arrivals {
      set earliest_gate [expr {min($earliest_gate, $earliest)}]
      if {$earliest >= $::core_low + $::early_margin} continue
      incr early
      if {$root_miss} continue
      edit_ready
      set clock_pin [get_pins $gate/CLK]
      insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin \
        -buffer_cell $::gate_delay_cell -location [dict get $::gate_location $gate] -buffer_name clk_gate_delay \
        -net_name clk_gate_delay_net
      set ::parasitics_stale 1
    }
    puts [format "clock trim %s, round %d: clk_core mean %.3f ns, %d of %d taps out of %.2f to %.2f ns, registers %.3f to %.3f ns, %d of %d gated branches under %.3f ns (earliest %.3f ns)" \
      $label $round $mean $misses [dict size $::tap_pins] $::late_low $::late_high $low $high \
      $early [dict size $::gate_sinks] [expr {$::core_low + $::early_margin}] $earliest_gate]
    if {$misses == 0 && !$root_miss && $early == 0} break
  }
  estimate_parasitics -placement
  return [expr {$misses + $root_miss + $early}]
}

set ::root_net $root_net
set ::root_location $root_location
set ::core_target $core_target
set ::root_tolerance 0.04
set ::root_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_8 sg13g2_buf_16}
set ::core_sinks [tree_sinks $root_net $all_copies]
lassign $clock_window(clk_core) ::core_low ::core_high
set ::early_margin 0.02
set ::gate_delay_cell sg13g2_buf_4
# Every clock gate on the clk_core tree, the divider gates left out, with the clock pins of its branch.
set ::gate_sinks {}
set ::gate_location {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] in $all_copies} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks [tree_sinks $gclk]
  if {![llength $sinks]} continue
  dict set ::gate_sinks [$inst getName] $sinks
  dict set ::gate_location [$inst getName] [lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}]
}
puts "clock trim: [dict size $::gate_sinks] clock gates on the clk_core tree"
if {[trim_clock_tree "before repair"]} {
  puts "clock trim: still out before the repair"
}

# RESET TREE
log_cmd source [file join $::env(FLOW_DIR) reset_tree.tcl]

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now, so the constraints are
# read again with the tree built. ORFS has unset SDC_FILE by this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
if {[trim_clock_tree "after repair"]} {
  puts "clock trim: still out after the repair"
}
puts "late taps: [llength [concat {*}[dict values $::tap_pins]]] crossing clk_core registers on [dict size $::tap_pins] taps"
check_placement -verbose

# CLOCK FANOUT, AFTER THE TREE HOOKS
foreach miss [clock_fanout_misses [list $root_net]] {
  puts "clock fanout: still over the limit: $miss"
}

# SUPPLIES
# Tree, reset and repair buffers join the supply nets here rather than at the final stage, so that the floorplan
# check can be run on this database.
global_connect
