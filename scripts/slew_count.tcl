# SLOW TRANSITIONS
# Signal pins over the flow's repair target of 1.0 ns (constraints/flow.sdc) at the slow corner, on extracted
# parasitics, grouped by the net's driver. Clock pins and the scan enable tree are counted apart.
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
set limit 1.0
set over {}
set count 0
set drivers 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  if {[get_property $pin direction] ne "input"} {
    incr drivers
    continue
  }
  incr count
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set source [expr {$driver eq "" ? "port [get_full_name [get_ports -of_objects $net]]" : "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"}]
  dict lappend over $source [format %.3f $slew]
}
puts "slew count: $count input pins and $drivers output pins over $limit ns, on [dict size $over] nets"
foreach {source slews} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $over] {
  puts "slew net: $source [llength $slews] pins, worst [tcl::mathfunc::max {*}$slews] ns"
}
