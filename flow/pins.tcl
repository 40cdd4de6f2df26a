# PIN SIDES
# The edge, layer and order of every signal port come from flow/carthage_dil.pins. West and east rows stand across the
# channel mouths, and the north row over the gap between the first and second north macros, where the wires can come
# down to the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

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

# PIN ORDER FILE
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] 0
}

set order_file $::env(FLOW_DIR)/carthage_dil.pins
set handle [open $order_file]
set lines [split [read $handle] \n]
close $handle

set layers {}
set order {}
set edge ""
set problems {}
set number 0
foreach line $lines {
  incr number
  set text [string trim [regsub {#.*} $line ""]]
  if {$text eq ""} continue
  set words [regexp -all -inline {\S+} $text]
  if {[lindex $words 0] eq "edge"} {
    set edge ""
    lassign $words -> side layer_name
    set layer [expr {[llength $words] == 3 ? [$tech findLayer $layer_name] : "NULL"}]
    if {[llength $words] != 3 || $side ni {west east north south}} {
      lappend problems "line $number is not 'edge west|east|north|south LAYER': $line"
    } elseif {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      lappend problems "line $number names $layer_name, which is not a routing layer"
    } elseif {[dict exists $layers $side]} {
      lappend problems "line $number starts the $side edge a second time"
    } else {
      set edge $side
      dict set layers $edge $layer_name
      dict set order $edge {}
    }
  } elseif {[llength $words] != 1 || ![regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $text]} {
    lappend problems "line $number is not a pin name: $line"
  } elseif {$edge eq ""} {
    lappend problems "line $number names $text outside a valid edge"
  } elseif {![dict exists $ports $text]} {
    lappend problems "line $number names $text, which is not a signal port of the design"
  } elseif {[dict get $ports $text]} {
    lappend problems "line $number names $text a second time (first on line [dict get $ports $text])"
  } else {
    dict set ports $text $number
    dict lappend order $edge $text
  }
}
dict for {name line} $ports {
  if {!$line} { lappend problems "signal port $name is missing" }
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
# Each edge: die coordinate, row centre, track step in um and pitch in tracks. The south edge has no row.
set rows [dict create \
  west  [list [expr {double([$die xMin]) / $dbu}] $channel_center 0.42 10] \
  east  [list [expr {double([$die xMax]) / $dbu}] $channel_center 0.42 7] \
  north [list [expr {double([$die yMax]) / $dbu}] $gap_center 0.48 2]]
foreach side [dict keys $layers] {
  if {![dict exists $rows $side]} { lappend problems "the $side edge has no pin row in this floorplan" }
}
if {[llength $problems]} {
  error "pin order file $order_file:\n  [join $problems "\n  "]"
}

dict for {side layer_name} $layers {
  place_row [dict get $order $side] $layer_name $side {*}[dict get $rows $side]
}
