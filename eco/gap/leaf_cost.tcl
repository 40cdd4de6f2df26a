# CLOCK COST OF THE USED SPARE FLOPS
# One corner a session, as fill/timing.tcl reads it: the corner's Liberty, a database and the views' SPEF of that
# corner (with the fill as grounded metal), and the func SDC. For each leaf net in LEAF_NETS, prints the clock
# arrival at every sink and the slew at the leaf's input pins, one line each, for mk/spare_gap.mk to compare
# between release 1.5 and release 1.6.
foreach lib $::env(LEAF_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
source $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)
set block [ord::get_db_block]
set out [open $::env(LEAF_OUT) w]
foreach name $::env(LEAF_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf cost: no net $name"
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$arrival eq "" || $slew eq ""} {
      error "leaf cost: no arrival or slew at [$iterm getName]"
    }
    puts $out [format "%s\t%s\t%.4f\t%.4f" $name [$iterm getName] $arrival $slew]
    incr sinks
  }
  puts "leaf cost: $name, $sinks sinks"
}
close $out
