# Writes a copy of a placed database with s_axis_tvalid moved from the west edge to the north edge, which the
# floorplan check must reject. Usage: CASE_IN=placed.odb CASE_OUT=bad.odb openroad -exit -no_init this file
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name s_axis_tvalid -layer Metal2 -location [list $x [expr {[$die yMax] / double($dbu) - 0.4}]] \
  -pin_size {0.2 0.8} -force_to_die_boundary
write_db $::env(CASE_OUT)
