# HELD NETS
# Procedures for routing some nets of a routed design while every other net's wiring stays as it is, the technique
# of sign-off's closing notes: in a scratch design every other net becomes special wiring, which the routers treat
# as fixed; the nets are routed there (spare/route.tcl), and their wiring is then copied into the real database.
# Sourced by spare/spare.tcl and spare/rehearsal.tcl (hold_other_nets) and spare/splice.tcl (copy_wiring).

# Every net that has wiring, but those named, gets its wires as special wires of the same shapes, each via as its
# boxes and each patch (RECT opcode) as a rectangle; metal
# fill becomes special wiring of a net of its own. The design is then written to the DEF file. Returns the number
# of nets held. The block is changed: write the database before calling this.
proc hold_other_nets {route_nets def_file} {
  set block [ord::get_db_block]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getName] in $route_nets} {
      odb::dbWire_destroy $wire
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          # each of the via's boxes as a rectangle on its layer: with whole vias as special wiring, the detailed
          # router missed the spacing from their Metal2 enclosures (run r23)
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] \
              [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
              [expr {[$point getY] + [$box yMax]}] NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  set fills [$block getFills]
  if {[llength $fills] > 0} {
    set fill_net [odb::dbNet_create $block held_metal_fill]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    foreach fill $fills {
      set box [$fill getRect]
      odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      odb::dbFill_destroy $fill
    }
  }
  puts "held nets: $held nets and [llength $fills] fill shapes held as special wiring, [llength $route_nets] left to route"
  write_def $def_file
  return $held
}

# The main design's via for a scratch design's block via, created with the same boxes where it has none.
proc held_block_via {via} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set found [$block findVia [$via getName]]
  if {$found ne "NULL"} {
    return $found
  }
  set copy [odb::dbVia_create $block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $copy
}

# The rectangles of a wire's RECT opcodes, in order, each as its four offsets from the point before it. The wire
# decoder's getRect takes output arguments that neither Tcl nor Python can pass, so they are read from the wire's
# own opcode and data arrays: opcode 14 (the codec's rectangle) holds the first offset and the three opcodes after it
# (operands) the others. The caller checks that the count equals the decoder's RECT opcodes.
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
      [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    incr index 3
  }
  return $rects
}

# The patches of a wire (its RECT opcodes) as {layer x0 y0 x1 y1} in the block's coordinates. The wire path
# iterator, which gives the wire's segments and vias, leaves them out. A patch lies on the decoder's current layer
# and counts from the last point.
proc wire_patches {wire} {
  set rects [wire_rects $wire]
  if {[llength $rects] == 0} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  set patches {}
  set index 0
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $rects $index] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr index
    }
  }
  if {$index != [llength $rects]} {
    error "wire patches: [llength $rects] rectangles in the data and $index RECT opcodes"
  }
  return $patches
}

# Copies the wiring of each named net from a block of another database into the loaded design, path by path, point
# by point and via by via, with layers and vias found by name. A net's old wiring, if any, goes first. Returns the
# number of nets that had wiring before.
proc copy_wiring {scratch nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set replaced 0
  foreach name $nets {
    set scratch_net [$scratch findNet $name]
    set net [$block findNet $name]
    if {$scratch_net eq "NULL" || [$scratch_net getWire] eq "NULL" || $net eq "NULL"} {
      error "copy wiring: net $name is missing or has no wiring in the scratch design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr replaced
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    # the scratch wire's junction ids to those of the copy
    set junctions {}
    set rects [wire_rects [$scratch_net getWire]]
    set rect_index 0
    $decoder begin [$scratch_net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      switch -- $op \
        $::odb::dbWireDecoder_PATH {
          $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_JUNCTION {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] \
            [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_SHORT {
          $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
            [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_POINT {
          lassign [$decoder getPoint] x y
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        } \
        $::odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint_ext] x y ext
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext 0]
        } \
        $::odb::dbWireDecoder_TECH_VIA {
          dict set junctions [$decoder getJunctionId] \
            [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
        } \
        $::odb::dbWireDecoder_VIA {
          dict set junctions [$decoder getJunctionId] [$encoder addVia [held_block_via [$decoder getVia]]]
        } \
        $::odb::dbWireDecoder_RECT {
          if {$rect_index >= [llength $rects]} {
            error "copy wiring: net $name has more RECT opcodes than rectangles in its data"
          }
          $encoder addRect {*}[lindex $rects $rect_index]
          incr rect_index
        } \
        $::odb::dbWireDecoder_ITERM - \
        $::odb::dbWireDecoder_BTERM {} \
        default {
          error "copy wiring: net $name has a wire opcode that this script does not copy ($op)"
        }
    }
    if {$rect_index != [llength $rects]} {
      error "copy wiring: net $name has [llength $rects] rectangles in its data and $rect_index RECT opcodes"
    }
    $encoder end
  }
  puts "copy wiring: wiring of [llength $nets] nets copied, $replaced of them replacing old wiring"
  return $replaced
}
