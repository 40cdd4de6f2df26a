# SPLICE OF THE ROUTED NETS' WIRING
# Run through ORFS's run target after spare/route.tcl. Loads HELD_START (the database before routing:
# spare_placed.odb, or the rehearsal's edited copy) and copies the wiring of each net in HELD_NAME_nets.txt from
# HELD_NAME_scratch_routed.odb (spare/held.tcl, copy_wiring). No other net is touched. Writes HELD_OUT with the
# start's SDC beside it, then runs the router's checker on the whole design, which must find nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPARE_DIR)/held.tcl
set name $::env(HELD_NAME)
set_thread_count $::env(NUM_CORES)
load_design $::env(HELD_START).odb $::env(HELD_START).sdc
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(RESULTS_DIR)/${name}_scratch_routed.odb
set scratch [[$scratch_db getChip] getBlock]
set channel [open $::env(RESULTS_DIR)/${name}_nets.txt]
set route_nets [split [string trim [read $channel]] \n]
close $channel
copy_wiring $scratch $route_nets
orfs_write_db $::env(RESULTS_DIR)/$::env(HELD_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(HELD_START).sdc $::env(RESULTS_DIR)/$::env(HELD_OUT).sdc

# ROUTER'S CHECK
# The router's checker reads no metal fill, so each fill shape becomes an obstruction on its layer, after the
# database has been written, as in fill/fill.tcl.
set block [ord::get_db_block]
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbObstruction_create $block [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set marker_file $::env(REPORTS_DIR)/${name}_splice_drc.rpt
drt::check_drc -output_file $marker_file
set channel [open $marker_file]
set markers [string trim [read $channel]]
close $channel
puts "$name splice: routing markers on the spliced design: [regexp -all -line {^\s*violation type} $markers]"
if {$markers ne ""} {
  error "$name splice: the router's checker finds markers (in $marker_file)"
}
