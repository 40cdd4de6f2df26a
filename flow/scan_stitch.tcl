# SCAN CHAINS
# Every scan flop goes into one of eight chains from scan_in[i] to scan_out[i]. The flops are cut into eight slices
# of equal count from west to east, and each slice is ordered by clock net and then in a serpentine over 20 um bands,
# so that a chain changes clock branch as seldom as possible, and each change gets a lock-up latch. No chain may end
# on the first stage of a synchronizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(20.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan port $name is missing"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An input net that feeds only the buffer that buffer_ports put on the port is followed to the buffer's output.
proc buffered {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc remove_tie_cell {inst} {
  if {![string match *tie* [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} return
  }
  odb::dbInst_destroy $inst
}

# A tie net that drives nothing more loses its tie cell.
proc remove_tie {net} {
  if {$net eq "NULL"} return
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  set inst [$driver getInst]
  $driver disconnect
  remove_tie_cell $inst
  odb::dbNet_destroy $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 911 "found [llength $flops] scan flops, fewer than $chain_count chains"
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its D from a reset port through at most three gates and feeds exactly one flop.
set reached {}
foreach bterm [$block getBTerms] {
  if {[string match rst_* [$bterm getName]]} {
    lappend reached [$bterm getNet]
  }
}
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $reached {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set reached [concat $reached $next]
}
set first_stages {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL" || $data ni $reached} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    lappend first_stages $inst
  }
}

# ORDER
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
set chains {}
set total [llength $by_x]
for {set i 0} {$i < $chain_count} {incr i} {
  set keyed {}
  foreach inst [lrange $by_x [expr {$i * $total / $chain_count}] [expr {($i + 1) * $total / $chain_count - 1}]] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [[[$inst findITerm CLK] getNet] getName] $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set chain [lmap item $keyed {lindex $item end}]

  # A chain that would end on a first stage ends on the flop before it instead.
  if {[lindex $chain end] in $first_stages} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  lappend chains $chain
}

# STITCHING
set enable_net [buffered [port_net $block scan_en]]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set input_net [port_net $block scan_in\[$index\]]
  set output_net [port_net $block scan_out\[$index\]]

  # Input buffer at the first flop.
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  $buffer setLocation {*}[[lindex $chain 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm X] connect $previous

  set crossings 0
  set previous_clock ""
  set previous_inst ""
  foreach inst $chain {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        [$inst findITerm $pin] disconnect
      }
    }
    # LOCK-UP LATCH
    # Where the chain passes to another clock net, a latch that is open while the launching clock is low holds the
    # bit for half a shift cycle, so that the branches' insertion delays may differ by up to that much.
    # The latch is placed at the launching flop, among the other sinks of the clock net that it hangs on, so that the
    # tree gives it a short leaf wire. At the capturing flop it would lie away from its own clock net's sinks, with
    # the block's worst clock-pin slew.
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name scan_lockup_${index}_$crossings
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      $tie setLocation {*}[$previous_inst getLocation]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      incr crossings
      puts $report "chain $index: lock-up latch $name before [$inst getName] ($previous_clock to $clock)"
    }
    set previous_clock $clock
    set previous_inst $inst
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_q_[$inst getId]]
    }
    set previous [$q getNet]
  }

  # Output: the RTL ties scan_out low. A buffer that buffer_ports put behind the tie is reused, else one is added.
  set driver [driver_of $output_net]
  if {$driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    remove_tie $tie_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      remove_tie_cell [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $output_net
  }
  [$buffer findITerm A] connect $previous

  puts $report "chain $index: [llength $chain] flops, $crossings lock-up latches, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  incr index
}
close $report
utl::info FLW 912 "stitched [llength $flops] scan flops into $chain_count chains, [llength $first_stages] synchronizer first stages kept off chain ends"

# TIE CELLS
source [file join $::env(FLOW_DIR) tie_merge.tcl]

# SUPPLIES
# Port buffers and the scan buffers above come after the grid, so their supply pins are joined here.
global_connect
