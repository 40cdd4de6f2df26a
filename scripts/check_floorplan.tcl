set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set utilization_limit [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : 52.0}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : 0}]
set halo_um 10.0
set chain_count 8

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {name detail} {
  puts [format "%-4s %-22s %s" NOTE $name $detail]
}

proc overlap {a b margin} {
  expr {[$a xMax] > [$b xMin] - $margin && [$a xMin] < [$b xMax] + $margin &&
        [$a yMax] > [$b yMin] - $margin && [$a yMin] < [$b yMax] + $margin}
}

if {![file exists $odb_file]} {
  result 0 database "$odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Fillers and decaps (the kit's CORE SPACER cells) hold the free sites and do not count.
set macros {}
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set total_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$free_utilization <= $utilization_limit}] utilization \
  [format "cells %.0f um2 over core less macros %.0f um2: %.2f%% (limit %.1f%%)" $cell_area [expr {$core_area - $macro_area}] $free_utilization $utilization_limit]
result 1 utilization_total [format "cells and macros over core %.0f um2: %.2f%%" $core_area $total_utilization]
note spacers [format "fillers and decaps %.0f um2" $spacer_area]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.5) <= 0.05}] aspect_ratio [format "core %.2f x %.2f um, %.3f west to east over north to south" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# MACROS
set north_row {}
set south_row {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_low 0
  set pin_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} { incr pin_low }
    if {[$pin yMax] == [$box yMax]} { incr pin_high }
  }
  set name [$inst getName]
  if {[$box yMax] == [$core yMax]} {
    lappend north_row $inst
    result [expr {[$inst getOrient] eq "R0" && $pin_high == 0 && $pin_low > 0}] macro_north "$name [$inst getOrient], flush north, $pin_low pins on its south edge"
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south_row $inst
    result [expr {[$inst getOrient] eq "MX" && $pin_low == 0 && $pin_high > 0}] macro_south "$name [$inst getOrient], flush south, $pin_high pins on its north edge"
  } else {
    result 0 macro_row "$name touches neither the north nor the south core edge"
  }
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name is [$inst getPlacementStatus]"
}
result [expr {[llength $north_row] == 3 && [llength $south_row] == 3}] macro_rows "[llength $north_row] north, [llength $south_row] south"

# KEEP-OUTS
# Rows and hard blockages keep cells out of the halo. Global placement is not legal yet, so cells found in a halo
# there (mostly tie cells at the macro pins) are noted, and fail only for a legalized database (CHECK_LEGAL=1).
set halo [expr {round($halo_um * $dbu)}]
set row_hits 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[overlap [$row getBBox] [$macro getBBox] [expr {$halo - 1}]]} { incr row_hits }
  }
}
result [expr {$row_hits == 0}] keep_out_rows "$row_hits rows within $halo_um um of a macro"
set open_sides 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach {x y} [list [expr {[$box xMin] - $halo / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                      [expr {[$box xMax] + $halo / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - $halo / 2}] \
                      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $halo / 2}]] {
    if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && $x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} { set covered 1 }
    }
    if {!$covered} { incr open_sides }
  }
}
result [expr {$open_sides == 0}] keep_out_blockages "$open_sides macro sides inside the core without a hard blockage in the halo"
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox] $halo]} {
      incr intruders
      set example " (first: [$inst getName] near [$macro getName])"
      break
    }
  }
}
if {$legal} {
  result [expr {$intruders == 0}] keep_out_cells "$intruders cells within $halo_um um of a macro$example"
} else {
  note keep_out_cells "$intruders cells within $halo_um um of a macro before legalization$example"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    if {$a ne $b && [$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax] && [$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping macro pairs"

# PIN SIDES
set channel_low [$core yMin]
foreach inst $south_row { set channel_low [expr {max($channel_low, [[$inst getBBox] yMax])}] }
set channel_high [$core yMax]
foreach inst $north_row { set channel_high [expr {min($channel_high, [[$inst getBBox] yMin])}] }
set north_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_row]
set gap_low [[[lindex $north_row 0] getBBox] xMax]
set gap_high [[[lindex $north_row 1] getBBox] xMin]

set north_patterns {clk_core scan_clk sync_strobe rst_core_n rst_div2_n rst_div4_n test_mode scan_en scan_in* scan_out* phase_div2 phase_div4}
set misplaced {}
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} { set side north }
  }
  if {[string match s_axis_* $name]} { set side west }
  if {[string match m_axis_* $name]} { set side east }
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
  }
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high && $layers eq "Metal3"}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high && $layers eq "Metal3"}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $gap_low && [$box xMax] <= $gap_high}] }
    default { set ok 0 }
  }
  if {$ok} {
    dict incr counts $side
  } else {
    lappend misplaced "$name ([expr {$side eq "" ? "no side" : "$side expected"}], at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] on $layers)"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north][expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 4] {, }]" : ""}]"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A spare flop of release 1.5 (doc/plan.rst, Spare cells) whose clock, scan data and scan enable are still on its
# cluster's tie nets stays out of the chains by plan; it is counted on its own line. Once a fix connects any of
# those pins, it counts as any other scan flop.
proc is_tied_spare {inst} {
  if {![string match spare_*_dff [$inst getName]]} { return 0 }
  foreach pin {CLK SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![regexp {^spare_.*_(lo|hi)\d+$} [$net getName]]} { return 0 }
  }
  return 1
}
set scan_flops {}
set tied_spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[is_tied_spare $inst]} {
    incr tied_spares
    continue
  }
  lappend scan_flops $inst
}
if {$tied_spares > 0} {
  note spare_flops "$tied_spares spare flops with tied clock, scan data and scan enable, outside the chains by plan"
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Lock-up latches (GATE_N) are not flops.
  if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL" && [$master findMTerm D] ne "NULL"} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] scan_flops "[llength $scan_flops] scan flops, $plain_flops flops without scan"

# First stages of synchronizers: D reached from a reset port through at most three gates, Q feeding one D only.
set reached {}
foreach bterm [$block getBTerms] {
  if {[string match rst_* [$bterm getName]]} { lappend reached [$bterm getNet] }
}
for {set level 0} {$level < 3} {incr level} {
  foreach net $reached {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} { lappend reached [$output getNet] }
      }
    }
  }
}

set lengths {}
set chained {}
set enable_missing 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm scan_out\[$index\]]
  if {$bterm eq "NULL"} {
    result 0 scan_chain_$index "no scan_out\[$index\] port"
    continue
  }
  # Walk back from scan_out through buffers, hold delay cells, lock-up latches and scan flops to scan_in.
  set net [$bterm getNet]
  set length 0
  set lockups 0
  set last ""
  set start ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { set start [$port getName] } }
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      if {$last eq ""} { set last $inst }
      if {[dict exists $chained $inst]} { set start "a loop"; break }
      dict set chained $inst $index
      incr length
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL"} { incr enable_missing }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [regexp {buf|dlygate} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GATE_N] ne "NULL" && [string match scan_lockup_* [$inst getName]]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } else {
      set start "[$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {$net eq "NULL"} { set start "an unconnected SCD"; break }
  }
  set ok [expr {$start eq "scan_in\[$index\]" && $length > 0}]
  set ends_on_first_stage 0
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set loads 0
    foreach iterm [[[$last findITerm Q] getNet] getITerms] { if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"} { incr loads } }
    set ends_on_first_stage [expr {$data ne "NULL" && $data in $reached && $loads == 1}]
  }
  result [expr {$ok && !$ends_on_first_stage}] scan_chain_$index "$length flops and $lockups lock-up latches from $start[expr {$ends_on_first_stage ? ", ends on a synchronizer first stage [$last getName]" : ""}]"
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
result [expr {$unchained == 0 && $enable_missing == 0}] scan_coverage "$unchained scan flops outside the chains, $enable_missing without a scan enable"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$shortest > 0 && $longest <= 1.05 * $shortest + 1}] scan_balance "chains of $shortest to $longest flops"
}

# ROUTING LAYERS
# Routed wires are judged by signoff's routing check. Here the settings, the database's layer range and the pins.
set settings [read [open $config_file]]
set min_layer [expr {[regexp -line {^export MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> value] ? $value : "unset"}]
set max_layer [expr {[regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> value] ? $value : "unset"}]
set tech [[ord::get_db] getTech]
set database_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$min_layer in {Metal1 Metal2} && $max_layer eq "Metal5" && $database_max eq "Metal5"}] routing_settings \
  "flow routes signals on $min_layer to $max_layer, the database up to $database_max"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { incr high_pins }
    }
  }
}
set special_signals 0
set top_supply 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    if {!$supply} { incr special_signals }
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_supply }
    }
  }
}
result [expr {$high_pins == 0 && $special_signals == 0 && $top_supply == 0}] routing_layers \
  "$high_pins signal pins above Metal5, $special_signals signal nets with special wires, $top_supply supply shapes on TopMetal2"

# SUPPLY CONNECTIONS
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$first_unconnected eq ""} { set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
result [expr {$unconnected == 0}] supply_pins "$unconnected supply pins off their supply net $first_unconnected"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
