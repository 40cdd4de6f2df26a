# METAL FILL FITTED AGAIN
# Run by 'make gap-route' after spare/splice.tcl, on gap_routed.odb. The windows that eco/gap/eco.tcl cleared
# (gap_windows.txt) are filled again by density_fill with release 1.4's rules (fill/rules.json) and clock keep-out,
# on Metal2 to TopMetal1 alone: no decap and no Activ change. Writes 5_route.odb and 5_route.sdc, which ORFS's final
# stage then reads, and fails if the router's checker finds a marker with the fill.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design gap_routed.odb gap_routed.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
package require json
set rules_file [open $::env(FILL_RULES)]
set rules [json::json2dict [read $rules_file]]
close $rules_file
set fill_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set channel [open $::env(RESULTS_DIR)/gap_windows.txt]
set windows [split [string trim [read $channel]] \n]
close $channel

proc fill_counts {} {
  set counts {}
  foreach fill [[ord::get_db_block] getFills] {
    dict incr counts [[$fill getTechLayer] getName]
  }
  return $counts
}
puts "refill: [llength $windows] windows; fill shapes before: [fill_counts]"

# KEEP-OUT
# density_fill sees wires and special wires but neither obstructions nor the fill already in place. A special net
# therefore carries the clock keep-out of fill/fill.tcl (each clock wire grown to 2.0 um on its own layer, and its
# footprint on the layers beside it) and every fill shape near a window, so that the new fill keeps its spacing from
# the old. The net is destroyed before the database is written.
set clock_space 2.0
set keepout_net [odb::dbNet_create $block refill_keepout]
$keepout_net setSpecial
$keepout_net setSigType GROUND
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set keepouts 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set index [lsearch $fill_layers [$layer getName]]
      if {$index < 0} continue
      set grow [expr {round(($clock_space - [dict get $rules layers [$layer getName] non-opc space_to_non_fill]) * $dbu)}]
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
set margin [expr {round(5.0 * $dbu)}]
set old_fill 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
      odb::dbSBox_create $keepout_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      incr old_fill
      break
    }
  }
}
puts "refill: clock keep-out shapes $keepouts, fill shapes held near the windows $old_fill"

# FILL, WINDOW BY WINDOW
# Windows overlap, so the fill of each becomes keep-out for the next.
set known {}
foreach fill [$block getFills] {
  dict set known $fill 1
}
set added 0
foreach window $windows {
  lassign $window x0 y0 x1 y1
  density_fill -rules $::env(FILL_RULES) -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  foreach fill [$block getFills] {
    if {[dict exists $known $fill]} continue
    dict set known $fill 1
    set box [$fill getRect]
    odb::dbSBox_create $keepout_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    incr added
  }
}
odb::dbNet_destroy $keepout_net
puts "refill: $added fill shapes added; fill shapes after: [fill_counts]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/gap_routed.sdc $::env(RESULTS_DIR)/5_route.sdc

# ROUTER'S CHECK WITH THE FILL
# As in fill/fill.tcl: each fill shape becomes an obstruction on its layer, after the database has been written.
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbObstruction_create $block [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set marker_file $::env(REPORTS_DIR)/gap_refill_drc.rpt
drt::check_drc -output_file $marker_file
set channel [open $marker_file]
set markers [string trim [read $channel]]
close $channel
puts "refill: routing markers with the fill as obstructions: [regexp -all -line {^\s*violation type} $markers]"
if {$markers ne ""} {
  error "refill: the router's checker finds markers with the fill (in $marker_file)"
}
