# MACRO KEEP-OUTS
# Rows are cut 10 um around every macro, which keeps legal placement out of the halo. Global placement does not look
# at rows, so the halo also gets hard placement blockages, clipped to the core.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set dx [expr {round($halo_x * $dbu)}]
set dy [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $dx)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $dy)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $dx)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $dy)}]
  foreach {a b c d} [list $x0 $y0 [$box xMin] $y1  [$box xMax] $y0 $x1 $y1  $x0 $y0 $x1 [$box yMin]  $x0 [$box yMax] $x1 $y1] {
    if {$c > $a && $d > $b} {
      odb::dbBlockage_create $block $a $b $c $d
    }
  }
}

# GAP BLOCKAGES
# Soft blockages fill the gaps between neighbouring macros of a row. Global placement would otherwise fill them with
# logic whose wires all leave through the gap's mouth into the channel; repair buffers may still go there. The gap
# under the north pins is left open, because the legalizer cannot move a port's first flop from the pin down into the
# channel, which is further than its reach of 100 rows.
set pin_x {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [[$block getDieArea] yMax]} {
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [expr {[[$west getBBox] xMax] + $dx}]
    set x1 [expr {[[$east getBBox] xMin] - $dx}]
    set pins_above 0
    foreach x $pin_x {
      if {$x > $x0 && $x < $x1 && [[$west getBBox] yMax] == [$core yMax]} { set pins_above 1 }
    }
    if {$pins_above} continue
    set blockage [odb::dbBlockage_create $block $x0 [[$west getBBox] yMin] $x1 [[$west getBBox] yMax]]
    $blockage setSoft
  }
}
