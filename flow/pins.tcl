# PIN SIDES
# West: s_axis_* on Metal3 across the channel mouth. East: m_axis_* likewise. North: every other signal port, on Metal2
# over the gap between the first and second north macros, where they can come down to the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places the ports in a row centred on the given coordinate, one every pitch tracks, with their outer ends on the die edge.
proc place_row {names layer side edge center track pitch} {
  set count [llength $names]
  set first [expr {round($center / $track) - ($count - 1) * $pitch / 2}]
  foreach name $names {
    set offset [expr {$first * $track}]
    switch $side {
      west  { set location [list [expr {$edge + 0.4}] $offset]; set size {0.8 0.2} }
      east  { set location [list [expr {$edge - 0.4}] $offset]; set size {0.8 0.2} }
      north { set location [list $offset [expr {$edge - 0.4}]]; set size {0.2 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $pitch
  }
}

# CHANNEL AND GAP
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
    lappend north_row $inst
  } else {
    lappend south_row $inst
  }
}
set channel_low 0
foreach inst $south_row {
  set channel_low [expr {max($channel_low, [[$inst getBBox] yMax])}]
}
set channel_high [$die yMax]
foreach inst $north_row {
  set channel_high [expr {min($channel_high, [[$inst getBBox] yMin])}]
}
set channel_center [expr {($channel_low + $channel_high) / 2.0 / $dbu}]

set north_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_row]
set gap_center [expr {([[[lindex $north_row 0] getBBox] xMax] + [[[lindex $north_row 1] getBBox] xMin]) / 2.0 / $dbu}]

# PLACEMENT
set west [ports_matching $block s_axis_*]
set east [ports_matching $block m_axis_*]
set north {}
foreach name [ports_matching $block *] {
  if {$name ni $west && $name ni $east} {
    lappend north $name
  }
}

place_row $west Metal3 west [expr {double([$die xMin]) / $dbu}] $channel_center 0.42 10
place_row $east Metal3 east [expr {double([$die xMax]) / $dbu}] $channel_center 0.42 7
place_row $north Metal2 north [expr {double([$die yMax]) / $dbu}] $gap_center 0.48 2
