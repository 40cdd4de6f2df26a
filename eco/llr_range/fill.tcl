# FILLERS AFTER THE EDIT
# Each filler of the start database comes back with its name, master and place unless a new cell covers part of it.
# The uncovered sites of a filler that did not come back get ECO_FILLER_ cells, widest first. filler_placement is
# not used for them: it took the restored fillers' sites as free and put a second filler on each.
proc restore_fillers {fillers start_cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set widths {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    dict set widths [expr {[$master getWidth] / $site_width}] $master
  }

  set covers {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      set box [$inst getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set restored 0
  set replaced {}
  set added 0
  foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set overlaps {}
    foreach box $covers {
      lassign $box left bottom right top
      if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
        lappend overlaps [list $left $right]
      }
    }
    if {[llength $overlaps] == 0} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      $inst setPlacementStatus $status
      incr restored
      continue
    }
    lappend replaced $name

    # uncovered stretches of the filler's sites, each filled from its left end
    set free {}
    set from $x0
    foreach span [lsort -integer -index 0 $overlaps] {
      lassign $span left right
      if {$left > $from} {
        lappend free [list $from [expr {min($left, $x1)}]]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x1} {
      lappend free [list $from $x1]
    }
    foreach span $free {
      lassign $span left right
      set sites [expr {($right - $left) / $site_width}]
      set x $left
      foreach width [lsort -integer -decreasing [dict keys $widths]] {
        while {$sites >= $width} {
          set inst [odb::dbInst_create $block [dict get $widths $width] ECO_FILLER_[incr added]]
          $inst setOrient $orient
          $inst setLocation $x $y0
          $inst setPlacementStatus $status
          incr x [expr {$width * $site_width}]
          incr sites -$width
        }
      }
    }
  }
  puts $::report_file "fillers restored in place: $restored; replaced: [llength $replaced]: [join $replaced { }]"
  puts $::report_file "fillers added in the uncovered sites: $added"
  flush $::report_file
}
