read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# WEST PIN ON THE NORTH EDGE
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y [expr {[$die yMax] / double($dbu) - 0.4}]
place_pin -pin_name s_axis_tvalid -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary

write_db $::env(CASE_OUT)
