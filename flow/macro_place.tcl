# MACRO ARRAY
# Six SRAMs in two rows of three: set A on the north edge in R0, set B on the south edge in MX, so that every macro's
# pin edge faces the central channel. Instances are taken in name order, set A first, west to east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 6} {
  utl::error FLW 901 "expected six SRAM macros, found [llength $macros]"
}

set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set column_gap [expr {round(40.0 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Equal strips west and east of the array, rounded down to whole sites.
set strip [expr {([$core dx] - 3 * $macro_width - 2 * $column_gap) / 2}]
set strip [expr {$strip - $strip % $site_width}]

set north_y [expr {[$core yMax] - $macro_height}]
set south_y [$core yMin]

foreach inst $macros index {0 1 2 0 1 2} orient {R0 R0 R0 MX MX MX} y [list $north_y $north_y $north_y $south_y $south_y $south_y] {
  set x [expr {[$core xMin] + $strip + $index * ($macro_width + $column_gap)}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
