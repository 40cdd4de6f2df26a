# WIRING OF EVERY NET
# Writes one line per net of a database: its name and a tab, then its routed wire as the wire decoder reads it (each opcode
# with its layer, wire type, points, extensions, vias and rectangles), then its special wires box by box. Run on
# two databases, spare/compare_wires.py then finds every net whose wiring changed. Environment: WIRES_ODB (the
# database), WIRES_OUT (the file written).
source [file join [file dirname [info script]] held.tcl]
read_db $::env(WIRES_ODB)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
set out [open $::env(WIRES_OUT) w]
set count 0
foreach net [$block getNets] {
  set line [list [$net getName]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rects [wire_rects $wire]
    set rect_index 0
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      switch -- $op \
        $::odb::dbWireDecoder_PATH {
          lappend line path [[$decoder getLayer] getName] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_JUNCTION {
          lappend line junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_SHORT {
          lappend line short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_VWIRE {
          lappend line vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]
        } \
        $::odb::dbWireDecoder_POINT {
          lappend line point {*}[$decoder getPoint]
        } \
        $::odb::dbWireDecoder_POINT_EXT {
          lappend line point_ext {*}[$decoder getPoint_ext]
        } \
        $::odb::dbWireDecoder_TECH_VIA {
          lappend line tech_via [[$decoder getTechVia] getName]
        } \
        $::odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          lappend line via [$via getName] {*}[lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }]
        } \
        $::odb::dbWireDecoder_RECT {
          lappend line rect {*}[lindex $rects $rect_index]
          incr rect_index
        } \
        $::odb::dbWireDecoder_ITERM {
          lappend line iterm [[[$decoder getITerm] getInst] getName]/[[[$decoder getITerm] getMTerm] getName]
        } \
        $::odb::dbWireDecoder_BTERM {
          lappend line bterm [[$decoder getBTerm] getName]
        } \
        $::odb::dbWireDecoder_RULE {
          lappend line rule [[$decoder getRule] getName]
        } \
        default {
          error "wires: net [$net getName] has an opcode that this script does not read ($op)"
        }
    }
  }
  if {$wire ne "NULL" && $rect_index != [llength $rects]} {
    error "wires: net [$net getName] has [llength $rects] rectangles in its data and $rect_index RECT opcodes"
  }
  foreach swire [$net getSWires] {
    lappend line swire [$swire getWireType]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend line sbox_via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } else {
        lappend line sbox [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType]
      }
    }
  }
  puts $out "[lindex $line 0]\t[lrange $line 1 end]"
  incr count
}
close $out
puts "wires: $count nets written to $::env(WIRES_OUT)"
