# SUPPLY OVERLAPS (PRE_FINAL_REPORT_TCL, before final_names.tcl)
# A Metal5 strap that lies over a rail of the other supply takes that rail's via stacks from Metal1 to TopMetal1
# inside it, a VDD-to-VSS short. flow/pdn.tcl centres each strap on a rail of its own net, so this step should find
# nothing to cut; it stays as a guard. Each strap of
# one supply is cut around every shape of the other supply that lies in it on the same layer, leaving the layer's
# wide spacing on each side. The pieces stay joined through their own TopMetal1 vias. The numbers of cuts are
# printed; an overlap left after the cuts stops the flow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::supply_margin [ord::microns_to_dbu 1.0]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Rectangles {x0 y0 x1 y1} of each metal shape of a net's special wires, by layer name, via enclosures included.
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend shapes [$layer getName] $rect
        }
      } else {
        dict lappend shapes [[$box getTechLayer] getName] $rect
      }
    }
  }
  return $shapes
}

# {swire box} for each strap of a net.
proc straps {net} {
  set result {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        lappend result [list $swire $box]
      }
    }
  }
  return $result
}

proc cut_straps {net other} {
  set others [supply_shapes $other]
  set cuts 0
  foreach item [straps $net] {
    lassign $item swire box
    set layer [$box getTechLayer]
    if {[dict exists $others [$layer getName]]} {
      set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set gaps {}
      foreach shape [dict get $others [$layer getName]] {
        if {![overlaps $strap $shape]} continue
        if {$horizontal} {
          lappend gaps [list [expr {[lindex $shape 0] - $::supply_margin}] [expr {[lindex $shape 2] + $::supply_margin}]]
        } else {
          lappend gaps [list [expr {[lindex $shape 1] - $::supply_margin}] [expr {[lindex $shape 3] + $::supply_margin}]]
        }
      }
      if {[llength $gaps] == 0} continue
      lassign $strap x0 y0 x1 y1
      set start [expr {$horizontal ? $x0 : $y0}]
      set end [expr {$horizontal ? $x1 : $y1}]
      set pieces {}
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low > $start} {
          lappend pieces [list $start $low]
        }
        set start [expr {max($start, $high)}]
        incr cuts
      }
      if {$start < $end} {
        lappend pieces [list $start $end]
      }
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece low high
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $low $y0 $high $y1 STRIPE
        } else {
          odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
        }
      }
    }
  }
  return $cuts
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set cuts [expr {[cut_straps $vss $vdd] + [cut_straps $vdd $vss]}]

# What is left: any shape of one supply inside a strap of the other on the same layer.
proc strap_overlaps {net other} {
  set shapes [supply_shapes $net]
  set count 0
  foreach item [straps $other] {
    set box [lindex $item 1]
    set layer [[$box getTechLayer] getName]
    if {![dict exists $shapes $layer]} continue
    set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach rect [dict get $shapes $layer] {
      if {[overlaps $rect $strap]} {
        incr count
      }
    }
  }
  return $count
}
set left [expr {[strap_overlaps $vdd $vss] + [strap_overlaps $vss $vdd]}]
puts "final supply: $cuts cuts in supply straps, $left overlaps left"
if {$left > 0} {
  error "final supply: $left supply shapes still overlap a strap of the other supply"
}
