# SPARE CELLS ON RELEASE 1.3'S FINAL DATABASE
# Run by 'make spare-route' through ORFS's run target in the spare stage's results folder, where spare_start.odb and
# spare_start.sdc are copies of release 1.3's 6_final.odb and 6_final.sdc. Puts clusters of spare gates and flops,
# and the tie cells that hold their inputs, in sites that release 1.3 left as fillers, on the grid and with the mix of
# spare/plan.json (doc/plan.rst, Spare cells). No cell of release 1.3 moves, changes or goes, fillers aside.
# Writes spare_placed.odb, with the tie nets connected but not routed, and spare_scratch.def, the same design with
# every other net's wiring turned into special wiring, from which spare/route.tcl routes the tie nets alone.
# Environment: SPARE_PLAN (spare/plan.json), SPARE_DIR (spare/).
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design spare_start.odb spare_start.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
package require json
set report_file [open $::env(REPORTS_DIR)/spare.rpt w]

proc report_line {text} {
  puts $text
  puts $::report_file $text
  flush $::report_file
}

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set plan_file [open $::env(SPARE_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set reach [microns [dict get $plan reach_um]]
set far_reach [microns [dict get $plan far_reach_um]]
set spread [microns [dict get $plan spread_um]]
set flop_reach [microns [dict get $plan flop_reach_um]]
set flop_spread [microns [dict get $plan flop_spread_um]]
set flop_kind [dict get $plan flop_kind]
set fanout [dict get $plan fanout]

# START CELLS
# Logic cells are those that are neither physical-only (fillers, tap and antenna cells) nor macros.
set start_cells {}
set logic_cells {}
set types {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  set type [$master getType]
  dict incr types $type
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL BLOCK}} continue
  lassign [$inst getLocation] x y
  lappend logic_cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
report_line "start: [dict size $start_cells] instances ([join [lmap {type count} $types {string cat "$type $count"}] {, }]),\
  [llength [$block getNets]] nets; logic cells: [llength $logic_cells]"

# CHANNEL
# The macros stand in two rows, flush with the core's south and north edges; the logic lies in the channel between
# them, which runs the core's whole width.
set core [$block getCoreArea]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set channel_left [$core xMin]
set channel_right [$core xMax]
report_line "channel: x [um $channel_left] to [um $channel_right], y [um $channel_bottom] to [um $channel_top] um"

# GRID
# Cluster centres in the middle of each cell of a grid of rows by columns over the channel. Cluster kinds alternate
# like a chessboard's squares.
set rows [dict get $plan grid rows]
set columns [dict get $plan grid columns]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format "r%dc%02d" $row $column]
    set x [expr {$channel_left + round(($channel_right - $channel_left) * ($column + 0.5) / $columns)}]
    set y [expr {$channel_bottom + round(($channel_top - $channel_bottom) * ($row + 0.5) / $rows)}]
    set kind [expr {($row + $column) % 2 == 0 ? "A" : "B"}]
    dict set clusters $name [list $x $y $kind $spread]
  }
}
# Clusters off the grid, for logic cells in the gaps between macro columns that no grid cluster reaches.
foreach extra [dict get $plan extra] {
  dict set clusters [dict get $extra name] [list [microns [dict get $extra x_um]] [microns [dict get $extra y_um]] \
    [dict get $extra type] [microns [dict get $extra spread_um]]]
}
report_line "clusters: [dict size $clusters] ([expr {$rows * $columns}] on the grid, [llength [dict get $plan extra]] off it)"

# FREE SITES
# Runs of fillers in a row. Each run is cut into free stretches as cells take sites in it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
# runs: id -> {y orient status fillers}; free: id -> list of {x0 x1}
set runs {}
set free {}
set row_runs {}
set run_index 0
dict for {y fillers} $fillers_by_row {
  set fillers [lsort -integer -index 0 $fillers]
  set start ""
  foreach filler $fillers {
    lassign $filler x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
      continue
    }
    if {$start ne ""} {
      dict set runs $run_index [list $y $orient $status $members]
      dict set free $run_index [list [list $start $end]]
      dict lappend row_runs $y $run_index
      incr run_index
    }
    set start $x0
    set end $x1
    set members [list $inst]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
  }
  if {$start ne ""} {
    dict set runs $run_index [list $y $orient $status $members]
    dict set free $run_index [list [list $start $end]]
    dict lappend row_runs $y $run_index
    incr run_index
  }
}
report_line "filler runs: [dict size $runs]"

# SHAPES NEAR A SITE
# Via1 landings (Metal1) and Metal2 of every routed net, patches included, binned in 5 um squares. A spare keeps its Metal1 0.18 um
# (M1.b) from a landing, as fill/fill.tcl keeps its decaps, and no Metal2 of another net may come within Metal2's
# spacing of any of its tied pins, grown by half a Metal2 wire sideways and 0.3 um along the track, so that the
# router can reach the pin at any of its access points without touching another net. (A first version asked for one
# clear track over each pin; the router then took other access points and left shorts with held nets, run r23.)
# Where no site within a cell's last search limit is that clear, one clear track over each pin is taken.
source $::env(SPARE_DIR)/held.tcl
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set bin [microns 5]
set shapes {}
proc add_shape {kind x0 y0 x1 y1} {
  global shapes bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend shapes "$kind,$i,$j" [list $x0 $y0 $x1 $y1]
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set boxes [[$shape getVia] getBoxes]
        } else {
          set boxes [$via getBoxes]
        }
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {$layer eq $metal1} {
            set kind m1
          } elseif {$layer eq $metal2} {
            set kind m2
          } else {
            continue
          }
          add_shape $kind [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
        }
      } elseif {[$shape getTechLayer] eq $metal2} {
        add_shape m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      } elseif {[$shape getTechLayer] eq $metal1} {
        add_shape m1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    if {$layer eq $metal2} {
      add_shape m2 $x0 $y0 $x1 $y1
    } elseif {$layer eq $metal1} {
      add_shape m1 $x0 $y0 $x1 $y1
    }
  }
}

# the distance between two boxes is under the limit
proc too_close {a b limit} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {$dx * $dx + $dy * $dy < $limit * $limit}]
}

# the shapes of one kind that come within the limit of a box
proc shapes_near {kind box limit} {
  global shapes bin
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {($x0 - $limit) / $bin}]} {$i <= ($x1 + $limit) / $bin} {incr i} {
    for {set j [expr {($y0 - $limit) / $bin}]} {$j <= ($y1 + $limit) / $bin} {incr j} {
      if {![dict exists $shapes "$kind,$i,$j"]} continue
      foreach shape [dict get $shapes "$kind,$i,$j"] {
        if {[too_close $box $shape $limit]} {
          lappend found $shape
        }
      }
    }
  }
  return $found
}

# A master's Metal1 shapes (all of them, and each tied pin's) in the cell's own frame
set metal2_tracks [[$block findTrackGrid $metal2] getGridX]
set masters {}
proc master_shapes {master} {
  global masters metal1
  set name [$master getName]
  if {[dict exists $masters $name]} {
    return [dict get $masters $name]
  }
  set all {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal1} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend all $shape
        if {[$mterm getIoType] eq "INPUT" || [$mterm getIoType] eq "OUTPUT"} {
          dict lappend pins [$mterm getName] $shape
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal1} {
      lappend all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set masters $name [list $all $pins]
  return [list $all $pins]
}

# a shape of a cell's own frame placed at x y with the row's orientation
proc placed {shape x y orient height} {
  lassign $shape x0 y0 x1 y1
  if {$orient eq "MX"} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# A site is usable for a master when its Metal1 clears every landing and each pin that a tie will reach is clear of
# other Metal2.
set metal1_space [microns 0.18]
set metal2_space [microns 0.21]
set metal2_half [microns 0.10]
set metal2_reach [microns 0.3]
set refused {metal1 0 metal2 0}
proc site_is_usable {master x y orient pins_needed} {
  global metal1_space metal2_space metal2_half metal2_reach metal2_tracks refused
  lassign [master_shapes $master] all pins
  set height [$master getHeight]
  foreach shape $all {
    if {[llength [shapes_near m1 [placed $shape $x $y $orient $height] $metal1_space]] > 0} {
      dict incr refused metal1
      return 0
    }
  }
  foreach pin $pins_needed {
    foreach shape [dict get $pins $pin] {
      lassign [placed $shape $x $y $orient $height] x0 y0 x1 y1
      if {$::lenient} {
        # one Metal2 track over the pin, clear for 0.3 um beyond it, is enough
        set first [expr {max(0, [lsearch -integer -sorted -bisect $metal2_tracks $x0])}]
        set open 0
        foreach track [lrange $metal2_tracks $first [expr {$first + 8}]] {
          if {$track - $metal2_half < $x0} continue
          if {$track + $metal2_half > $x1} break
          set column [list [expr {$track - $metal2_half}] [expr {$y0 - $metal2_reach}] \
            [expr {$track + $metal2_half}] [expr {$y1 + $metal2_reach}]]
          if {[llength [shapes_near m2 $column $metal2_space]] == 0} {
            set open 1
            break
          }
        }
        if {$open} break
        continue
      }
      set area [list [expr {$x0 - $metal2_half}] [expr {$y0 - $metal2_reach}] [expr {$x1 + $metal2_half}] \
        [expr {$y1 + $metal2_reach}]]
      if {[llength [shapes_near m2 $area $metal2_space]] > 0} {
        dict incr refused metal2
        return 0
      }
    }
    if {$::lenient && !$open} {
      dict incr refused metal2
      return 0
    }
  }
  return 1
}

# SITE SEARCH
# The free stretch and site nearest to a point (Manhattan, cell centre to point) within a distance, where the
# master's pins can be reached. Returns {run x y orient} or {}.
proc find_site {master px py limit pins_needed} {
  global runs free row_runs site_width row_height
  set width [$master getWidth]
  set best {}
  set best_distance [expr {$limit + 1}]
  dict for {y row} $row_runs {
    set dy [expr {abs($y + $row_height / 2 - $py)}]
    if {$dy > $limit} continue
    foreach run $row {
      set orient [lindex [dict get $runs $run] 1]
      foreach stretch [dict get $free $run] {
        lassign $stretch x0 x1
        if {$x1 - $x0 < $width || $x1 < $px - $limit - $width || $x0 > $px + $limit + $width} continue
        # site positions in the stretch, nearest to the point first
        set ideal [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
        set ideal [expr {$x0 + (($ideal - $x0) / $site_width) * $site_width}]
        set candidates [list $ideal]
        for {set step 1} {$step <= 40} {incr step} {
          foreach x [list [expr {$ideal - $step * $site_width}] [expr {$ideal + $step * $site_width}]] {
            if {$x >= $x0 && $x + $width <= $x1} {
              lappend candidates $x
            }
          }
        }
        foreach x $candidates {
          set distance [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$distance >= $best_distance} continue
          if {![site_is_usable $master $x $y $orient $pins_needed]} continue
          set best [list $run $x $y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# takes the sites of a cell from its run's free stretches
proc take_site {run x width} {
  global free
  set stretches {}
  foreach stretch [dict get $free $run] {
    lassign $stretch x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend stretches [list $x0 $x]
      }
      if {$x + $width < $x1} {
        lappend stretches [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend stretches $stretch
    }
  }
  dict set free $run $stretches
}

# PLACEMENT
# Per cluster: the spares, widest first, each in the usable site nearest the cluster's centre, within the spread;
# then a tie cell for every eight inputs of each level, beside the inputs that it holds. Every spare and tie is
# named spare_*, locked in place and marked dont_touch, as is each tie net.
set kinds [dict get $plan kinds]
set used_runs {}
set spares {}
set ties {}
set tie_nets {}
set inputs_tied 0
set widened {}
set lenient 0
set lenient_cells {}

proc place_cell {name master site} {
  global block used_runs
  lassign $site run x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  take_site $run $x [$master getWidth]
  dict set used_runs $run 1
  return $inst
}

# Three passes over the clusters: first every flop, which needs 35 free sites in a row, then every gate, then every
# tie. The ties, which no fix uses, thus take no site that a gate of a later cluster could have had.
proc place_spare {cluster kind first_limit limits} {
  global clusters kinds refused widened spares loads cluster_spread_of
  lassign [dict get $clusters $cluster] cx cy
  set master [[ord::get_db] findMaster [dict get $kinds $kind master]]
  set inputs [lmap mterm [$master getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
  }]
  set refused {metal1 0 metal2 0}
  set ::lenient 0
  foreach limit $limits {
    set site [find_site $master $cx $cy $limit $inputs]
    if {$site ne ""} break
  }
  if {$site eq ""} {
    # no site with its pins wholly clear of other Metal2: one clear track over each pin, as far as the last limit
    set ::lenient 1
    set site [find_site $master $cx $cy $limit $inputs]
    set ::lenient 0
    if {$site ne ""} {
      lappend ::lenient_cells spare_${cluster}_$kind
    }
  }
  if {$site eq ""} {
    error "spare: no usable site for $kind within [um $limit] um of cluster $cluster's centre (sites refused: $refused)"
  }
  if {$limit > $first_limit} {
    lappend widened "spare_${cluster}_$kind ([um $limit] um; refused for metal1 [dict get $refused metal1],\
      metal2 [dict get $refused metal2])"
  }
  set inst [place_cell spare_${cluster}_$kind $master $site]
  lappend spares [list $cluster $kind $inst]
  foreach input $inputs {
    set level [expr {$input in [dict get $kinds $kind high] ? "high" : "low"}]
    dict lappend loads $cluster,$level [$inst findITerm $input]
  }
}

# Flops, in the clusters whose kind holds one: within the cluster's spread if it can, else within the flop spread,
# which the densest parts of the channel need. Gates, widest first: within the spread, else within two and then three
# times it. The reach below is measured on the spares' actual places.
set loads {}
dict for {cluster centre} $clusters {
  lassign $centre cx cy type cluster_spread
  if {$flop_kind ni [dict get $plan clusters $type]} continue
  place_spare $cluster $flop_kind $cluster_spread [list $cluster_spread $flop_spread]
}
# the clusters off the grid first, since they stand where the grid's clusters left logic out of reach
set gate_order [concat [lmap extra [dict get $plan extra] {dict get $extra name}] [dict keys $clusters]]
set seen {}
foreach cluster $gate_order {
  if {[dict exists $seen $cluster]} continue
  dict set seen $cluster 1
  lassign [dict get $clusters $cluster] cx cy type cluster_spread
  set members {}
  foreach kind [dict get $plan clusters $type] {
    if {$kind eq $flop_kind} continue
    lappend members [list [[[ord::get_db] findMaster [dict get $kinds $kind master]] getWidth] $kind]
  }
  foreach member [lsort -integer -decreasing -index 0 $members] {
    place_spare $cluster [lindex $member 1] $cluster_spread \
      [list $cluster_spread [expr {2 * $cluster_spread}] [expr {3 * $cluster_spread}]]
  }
}

# Ties: the loads of each level of a cluster sorted west to east and cut into equal groups of eight at most, each
# group's tie in the usable site nearest the group's middle, within three times the cluster's spread.
dict for {cluster centre} $clusters {
  lassign $centre cx cy type cluster_spread
  foreach {level tie_master_name output} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    if {![dict exists $loads $cluster,$level]} continue
    set level_loads [lsort -integer -index 1 [lmap iterm [dict get $loads $cluster,$level] {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]]
    set groups [expr {([llength $level_loads] + $fanout - 1) / $fanout}]
    set size [expr {([llength $level_loads] + $groups - 1) / $groups}]
    set tie_master [[ord::get_db] findMaster $tie_master_name]
    for {set group 0} {$group < $groups} {incr group} {
      set group_loads [lrange $level_loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set gx [expr {round([tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 1}]] / double([llength $group_loads]))}]
      set gy [expr {round([tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 2}]] / double([llength $group_loads]))}]
      set site [find_site $tie_master $gx $gy [expr {3 * $cluster_spread}] [list $output]]
      if {$site eq ""} {
        error "spare: no usable site for a $level tie of cluster $cluster"
      }
      set suffix [expr {$level eq "low" ? "lo" : "hi"}]$group
      set tie [place_cell spare_${cluster}_tie$suffix $tie_master $site]
      set net [odb::dbNet_create $block spare_${cluster}_$suffix]
      [$tie findITerm $output] connect $net
      foreach load $group_loads {
        [lindex $load 0] connect $net
        incr inputs_tied
      }
      lappend ties [list $cluster $level $tie]
      lappend tie_nets [$net getName]
    }
  }
}
report_line "spares placed: [llength $spares], ties placed: [llength $ties], tie nets: [llength $tie_nets],\
  inputs tied: $inputs_tied"
set added_area 0.0
foreach cell [concat $spares $ties] {
  set master [[lindex $cell 2] getMaster]
  set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_line [format "area of the spares and ties: %.1f um2" $added_area]
set by_master {}
foreach spare $spares {
  dict incr by_master [[[lindex $spare 2] getMaster] getName]
}
report_line "spares by master: $by_master"
report_line "spares placed beyond their cluster's spread: [llength $widened]: [join $widened {, }]"
report_line "spares whose pins have only one clear Metal2 track: [llength $lenient_cells]: $lenient_cells"

# FILLERS AGAIN
# Each run that a cell took is filled again from its free stretches, eight, four, two and one site wide.
set filler_masters [lmap width {8 4 2 1} {[ord::get_db] findMaster sg13g2_fill_$width}]
set refilled 0
set removed_fillers {}
foreach run [dict keys $used_runs] {
  lassign [dict get $runs $run] y orient status members
  foreach inst $members {
    lappend removed_fillers [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach stretch [dict get $free $run] {
    lassign $stretch x0 x1
    set x $x0
    foreach master $filler_masters {
      while {$x + [$master getWidth] <= $x1} {
        set inst [odb::dbInst_create $block $master FILLER_spare_$refilled]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr refilled
        set x [expr {$x + [$master getWidth]}]
      }
    }
  }
}
global_connect
# dont_touch goes on once every connection is made, supplies included, since the database refuses to connect a
# dont_touch cell's pin and global_connect skips such a cell.
foreach cell [concat $spares $ties] {
  [lindex $cell 2] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
report_line "filler runs used: [dict size $used_runs], fillers removed: [llength $removed_fillers], fillers placed: $refilled"
check_placement -verbose

# REACH
# What a fix needs is a spare of the right kind within the reach, from whichever cluster. Every logic cell of release
# 1.3 must therefore have, within the reach (Manhattan, between cell centres), a spare of each role of the plan: the
# kinds that every cluster holds (inverter, NAND2, NOR2), which serve a fix in the block's worst path. The kinds
# that one cluster kind holds (MUX2, NOR3, A21O) must lie within the far reach, and a spare flop within the flop
# reach; those serve paths with the slack that doc/plan.rst (Spare cells, Reach) derives. The ties are not counted,
# since a fix uses no tie. The worst distance to each single kind is reported too.
# The spares are binned in 50 um squares, and a cell looks in the squares within the search limit only.
set reach_bin [microns 50]
set by_kind {}
set farthest_gate {}
foreach cell $spares {
  lassign $cell cluster kind inst
  lassign [dict get $clusters $cluster] cx cy
  set box [$inst getBBox]
  set mx [expr {([$box xMin] + [$box xMax]) / 2}]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend by_kind $kind "[expr {$mx / $reach_bin}],[expr {$my / $reach_bin}]" [list $mx $my]
  if {$kind eq $flop_kind} continue
  set distance [expr {abs($mx - $cx) + abs($my - $cy)}]
  if {![dict exists $farthest_gate $cluster] || $distance > [dict get $farthest_gate $cluster]} {
    dict set farthest_gate $cluster $distance
  }
}
# by_kind: kind -> bin -> spare centres, as a flat list of bin and centre pairs; regrouped here
set kind_bins {}
dict for {kind pairs} $by_kind {
  foreach {key centre} $pairs {
    dict lappend kind_bins $kind $key $centre
  }
}
set kind_bins [dict map {kind pairs} $kind_bins {
  set bins {}
  foreach {key centre} $pairs {
    dict lappend bins $key $centre
  }
  set bins
}]
# the distance from a point to the nearest spare of a kind, searched out to a limit (the limit plus one if none)
proc nearest_of {kind x y limit} {
  global kind_bins reach_bin
  set bins [dict get $kind_bins $kind]
  set nearest [expr {$limit + 1}]
  set span [expr {$limit / $reach_bin + 1}]
  set i0 [expr {$x / $reach_bin}]
  set j0 [expr {$y / $reach_bin}]
  for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
    for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
      if {![dict exists $bins "$i,$j"]} continue
      foreach centre [dict get $bins "$i,$j"] {
        lassign $centre mx my
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  return $nearest
}
set near_roles [dict get $plan roles]
set far_roles [dict get $plan far_roles]
set roles [concat $near_roles $far_roles]
set role_reach [concat [lrepeat [llength $near_roles] $reach] [lrepeat [llength $far_roles] $far_reach]]
set worst_role [lrepeat [llength $roles] 0]
set worst_kind {}
set beyond 0
set beyond_flop 0
set worst_flop_reach 0
set search [expr {2 * max($flop_reach, $far_reach)}]
foreach cell $logic_cells {
  lassign $cell x y
  set nearest_kind {}
  foreach kind [dict keys $kind_bins] {
    set distance [nearest_of $kind $x $y $search]
    dict set nearest_kind $kind $distance
    if {![dict exists $worst_kind $kind] || $distance > [dict get $worst_kind $kind]} {
      dict set worst_kind $kind $distance
    }
  }
  set short {}
  foreach role $roles index [lsearch -all $roles *] role_limit $role_reach {
    set distance [tcl::mathfunc::min {*}[lmap kind $role {dict get $nearest_kind $kind}]]
    lset worst_role $index [expr {max([lindex $worst_role $index], $distance)}]
    if {$distance > $role_limit} {
      lappend short "[join $role /] [um $distance] um"
    }
  }
  if {[llength $short] > 0} {
    incr beyond
    puts $report_file "beyond the reach: logic cell at ([um $x], [um $y]) um: [join $short {, }]"
  }
  set flop_distance [dict get $nearest_kind $flop_kind]
  set worst_flop_reach [expr {max($worst_flop_reach, $flop_distance)}]
  if {$flop_distance > $flop_reach} {
    incr beyond_flop
  }
}
report_line "reach: worst distance from a logic cell to the nearest spare of each role:\
  [join [lmap role $roles distance $worst_role limit $role_reach {string cat [join $role /] " " [um $distance] \
    " (reach " [um $limit] ")"}] {, }]; logic cells beyond a reach: $beyond"
report_line "reach: worst to each kind: [join [lmap {kind distance} $worst_kind {string cat $kind " " [um $distance]}] {, }]"
report_line "reach: worst to a spare flop [um $worst_flop_reach] um against [um $flop_reach] um, logic cells beyond it:\
  $beyond_flop; farthest gate from its cluster's centre: [um [tcl::mathfunc::max {*}[dict values $farthest_gate]]] um"

# FROZEN FIGURES
set moved {}
set removed {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_fillers} {
      lappend removed $name
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell} {
    lappend moved $name
  }
}
report_line "start cells removed other than fillers: [llength $removed]: [join [lsort $removed] { }]"
report_line "start cells moved or changed: [llength $moved]: [join [lsort $moved] { }]"
if {[llength $removed] > 0 || [llength $moved] > 0} {
  error "spare: a start cell other than a filler was removed, moved or changed"
}
if {$beyond > 0 || $beyond_flop > 0} {
  error "spare: $beyond logic cells have no cluster within the reach, $beyond_flop no spare flop within the flop reach"
}

orfs_write_db $::env(RESULTS_DIR)/spare_placed.odb
file copy -force $::env(RESULTS_DIR)/spare_start.sdc $::env(RESULTS_DIR)/spare_placed.sdc
set channel [open $::env(RESULTS_DIR)/spare_nets.txt w]
puts $channel [join $tie_nets \n]
close $channel

# SCRATCH DESIGN
# Every routed net but the tie nets is held as special wiring (spare/held.tcl) in spare_scratch.def, from which
# spare/route.tcl routes the tie nets alone. The database written above is not touched.
hold_other_nets $tie_nets $::env(RESULTS_DIR)/spare_scratch.def
close $report_file
