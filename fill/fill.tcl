# FILL ON RELEASE 1.3'S FINAL DATABASE
# Run by 'make fill-route' through ORFS's run target in the fill stage's results folder, where fill_start.odb and
# fill_start.sdc are copies of release 1.3's 6_final.odb and 6_final.sdc. Writes 5_route.odb and 5_route.sdc, which
# ORFS's final stage then reads.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design fill_start.odb fill_start.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
package require json
set report_file [open $::env(REPORTS_DIR)/fill.rpt w]

proc report_line {text} {
  puts $text
  puts $::report_file $text
  flush $::report_file
}

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_line "start: [dict size $start_cells] instances, [llength [$block getNets]] nets, [llength [$block getFills]] fill shapes"

# SIGNAL METAL1
# Signals are routed on Metal2 and up, so the only signal Metal1 outside the cells is the bottom enclosure of each
# Via1. They are binned in 5 um squares for the decap check below.
set metal1 [$tech findLayer Metal1]
set bin [microns 5]
set landings {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] ne $metal1} continue
        dict lappend landings "[expr {$x / $bin}],[expr {$y / $bin}]" \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}
report_line "Via1 landings: [llength [concat {*}[dict values $landings]]]"

# DECAPS FOR ACTIV
# Activ over the die is short of the kit's 35%, and fill in the GDS can only go where no cell lies (fill/activ.py).
# Every sg13g2_fill_4 and sg13g2_fill_8 therefore becomes one or two sg13g2_decap_4 of the same width, whose Activ
# covers 49% of the cell against 34 to 37% for the fillers. A slot keeps its filler where the decap's Metal1 would
# come within 0.18 um (M1.b) of a Via1 landing. The decaps hang on VDD and VSS and have no signal pin.
set decap [[ord::get_db] findMaster sg13g2_decap_4]
set filler_4 [[ord::get_db] findMaster sg13g2_fill_4]
set decap_width [$decap getWidth]
set decap_height [$decap getHeight]
set decap_metal1 {}
foreach mterm [$decap getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal1} {
        lappend decap_metal1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach box [$decap getObstructions] {
  if {[$box getTechLayer] eq $metal1} {
    lappend decap_metal1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set metal1_space [microns 0.18]

proc slot_is_clear {x y orient} {
  global decap_metal1 decap_height landings bin metal1_space
  foreach shape $decap_metal1 {
    lassign $shape left bottom right top
    if {$orient eq "MX"} {
      lassign [list [expr {$decap_height - $top}] [expr {$decap_height - $bottom}]] bottom top
    }
    set x0 [expr {$x + $left}]
    set y0 [expr {$y + $bottom}]
    set x1 [expr {$x + $right}]
    set y1 [expr {$y + $top}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
        if {![dict exists $landings "$i,$j"]} continue
        foreach landing [dict get $landings "$i,$j"] {
          lassign $landing lx0 ly0 lx1 ly1
          set dx [expr {max($lx0 - $x1, $x0 - $lx1, 0)}]
          set dy [expr {max($ly0 - $y1, $y0 - $ly1, 0)}]
          if {$dx * $dx + $dy * $dy < $metal1_space * $metal1_space} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

set decaps 0
set kept 0
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_fill_4"} {
    set slots 1
  } elseif {$master eq "sg13g2_fill_8"} {
    set slots 2
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set clear [lmap slot [lrange {0 1} 0 [expr {$slots - 1}]] {
    slot_is_clear [expr {$x + $slot * $decap_width}] $y $orient
  }]
  if {1 ni $clear} {
    incr kept $slots
    continue
  }
  set name [$inst getName]
  lappend swapped $name
  odb::dbInst_destroy $inst
  foreach slot [lrange {0 1} 0 [expr {$slots - 1}]] is_clear $clear {
    if {$is_clear} {
      set new [odb::dbInst_create $block $decap ${name}_decap_$slot]
      incr decaps
    } else {
      set new [odb::dbInst_create $block $filler_4 ${name}_fill_$slot]
      incr kept
    }
    $new setOrient $orient
    $new setLocation [expr {$x + $slot * $decap_width}] $y
    $new setPlacementStatus FIRM
  }
}
global_connect
report_line "fillers replaced: [llength $swapped], decaps placed: $decaps, four-site slots kept as fillers: $kept"
check_placement -verbose

# CLOCK KEEP-OUT
# The clock tree's insertion delays and skews lie within a few tens of ps of their windows, so the fill keeps further
# from clock wires than from others: 2.0 um on the wire's own layer, against 0.6 to 1.0 um (fill/rules.json), and
# none directly above or below it on the neighbouring layers, where a fill plate would add the most capacitance.
# density_fill has no rule by net and does not read obstructions, so each clock wire becomes shapes of a special
# net that the fill must clear: the wire grown by the difference on its own layer, and its footprint on the layers
# above and below, which the fill then clears by that layer's own spacing. The net is destroyed before the database
# is written.
set clock_space 2.0
set fill_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set rules_file [open $::env(FILL_RULES)]
set rules [json::json2dict [read $rules_file]]
close $rules_file
set keepout_net [odb::dbNet_create $block fill_clock_keepout]
$keepout_net setSpecial
$keepout_net setSigType GROUND
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set keepouts 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set index [lsearch $fill_layers [$layer getName]]
      if {$index < 0} continue
      set grow [microns [expr {$clock_space - [dict get $rules layers [$layer getName] non-opc space_to_non_fill]}]]
      odb::dbSBox_create $keepout_wire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
      incr keepouts
      foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $fill_layers]} continue
        odb::dbSBox_create $keepout_wire [$tech findLayer [lindex $fill_layers $neighbour]] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr keepouts
      }
    }
  }
}
report_line "clock nets: [llength $clock_nets], keep-out shapes: $keepouts"

# METAL FILL
density_fill -rules $::env(FILL_RULES)
odb::dbNet_destroy $keepout_net
set counts {}
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
report_line "fill shapes by layer: $counts"

# FROZEN FIGURES
set moved {}
set removed {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $swapped} {
      lappend removed $name
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell} {
    lappend moved $name
  }
}
report_line "start cells removed other than fillers: [llength $removed]: [join [lsort $removed] { }]"
report_line "start cells moved or changed: [llength $moved]: [join [lsort $moved] { }]"
if {[llength $removed] > 0 || [llength $moved] > 0} {
  error "fill: a start cell other than a filler was removed, moved or changed"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/fill_start.sdc $::env(RESULTS_DIR)/5_route.sdc

# ROUTER'S CHECK WITH THE FILL
# The router's checker reads no fill shape, so each one becomes an obstruction on its layer, which the checker
# holds to the layer's spacing from every wire. The database has already been written without them.
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbObstruction_create $block [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set marker_file $::env(REPORTS_DIR)/fill_drc.rpt
drt::check_drc -output_file $marker_file
set channel [open $marker_file]
set markers [string trim [read $channel]]
close $channel
report_line "routing markers with the fill as obstructions: [regexp -all -line {^\s*violation type} $markers]"
close $report_file
if {$markers ne ""} {
  error "fill: the router's checker finds markers with the fill (in $marker_file)"
}
