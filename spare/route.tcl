# ROUTING OF SOME NETS ALONE
# Run through ORFS's run target after spare/spare.tcl (HELD_NAME=spare: the tie nets) or spare/rehearsal.tcl
# (HELD_NAME=rehearsal: the nets of the metal-only rehearsal). A scratch session reads the kit's LEFs and
# HELD_NAME_scratch.def, in which every net but those in HELD_NAME_nets.txt is special wiring (spare/held.tcl), so
# that the routers route those nets and treat all other wiring as fixed. Sign-off's closing notes read such a
# scratch design from a DEF, since the detailed router crashed on one read from a database. Writes
# HELD_NAME_scratch_routed.odb, from which spare/splice.tcl copies the wiring. The global router's layer
# adjustments are the flow's (flow/global_route.tcl); the detailed router runs the flow's ten iterations and must
# leave no marker.
set name $::env(HELD_NAME)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/${name}_scratch.def
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set channel [open $::env(RESULTS_DIR)/${name}_nets.txt]
set route_nets [split [string trim [read $channel]] \n]
close $channel
set routable [lmap net [$block getNets] {
  expr {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? [continue] : [$net getName]}
}]
puts "$name route: [llength $route_nets] nets named, [llength $routable] nets to route"
if {[lsort $routable] ne [lsort $route_nets]} {
  error "$name route: the nets left to route are not the nets named"
}

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
set marker_file $::env(REPORTS_DIR)/${name}_route_drc.rpt
detailed_route -output_drc $marker_file -droute_end_iter 10 -verbose 1
set channel [open $marker_file]
set markers [string trim [read $channel]]
close $channel
set count [regexp -all -line {^\s*violation type} $markers]
puts "$name route: markers after detailed routing: $count"
if {$count > 0} {
  error "$name route: the detailed router left $count markers (in $marker_file)"
}
set unrouted [lmap net $route_nets {expr {[[$block findNet $net] getWire] eq "NULL" ? $net : [continue]}}]
if {[llength $unrouted] > 0} {
  error "$name route: nets without wiring: $unrouted"
}
write_db $::env(RESULTS_DIR)/${name}_scratch_routed.odb
