# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, joined by via stacks to the TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# Metal5 straps across the whole core, in a grid of their own. pdngen checks the rails against the first strap layer
# above them, and Metal5 runs parallel to the rails, so in the core grid it reports every row as an unrepaired channel.
# Each strap is centred on a Metal1 rail of its own net, so that the core grid's via stacks from the rails to
# TopMetal1 pass only through straps of their own net. Rails alternate between the nets from row to row, VSS at the
# core's bottom edge, so two straps of one net lie an even number of rows apart and a VDD and a VSS strap an odd
# number. The offset is the centre of the first (VDD) strap, five rows (18.9 um) up; the VSS strap follows nine rows
# (34.02 um) later, and the pitch is twenty rows. A strap over a rail of the other net would take that rail's via
# stacks inside it (flow/final_supply.tcl stays as a guard). pdngen wants the pitch to hold two strap pairs, so the
# larger gap of eleven rows comes after the VSS strap.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing 32.02 -pitch 75.6 -offset 18.9 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MACRO GRIDS
# Metal5 pairs at the core pitch cross the macros' Metal4 VDD!, VDDARRAY! and VSS! ports. Most VDD! ports stop 38.8 um
# from the pin edge, so the pairs are shifted until one of them lies inside that band, which is located from the
# macro's short VDD! ports. The band is at the bottom of an R0 macro and at the top of an MX one, so there is one grid
# for each orientation in use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set key [list [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $placed $key]} continue
  dict set placed $key 1

  set master [$inst getMaster]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  set band_low [$master getHeight]
  set band_high 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getDY] > [$master getHeight] / 2} continue
      if {$mirrored} {
        set low [expr {[$master getHeight] - [$shape yMax]}]
        set high [expr {[$master getHeight] - [$shape yMin]}]
      } else {
        set low [$shape yMin]
        set high [$shape yMax]
      }
      set band_low [expr {min($band_low, $low)}]
      set band_high [expr {max($band_high, $high)}]
    }
  }
  set band_offset [expr {$band_low / double($dbu)}]
  set band_height [expr {($band_high - $band_low) / double($dbu)}]

  set grid macro_[join $key _]
  define_pdn_grid -name $grid -macro -cells [$master getName] -orient [$inst getOrient] -halo {0 0}
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -spacing [expr {$band_height - 2 * 2.0 - 2 * 8.0}] \
    -pitch 75.6 -offset [expr {fmod($band_offset + 8.0, 75.6)}] -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
