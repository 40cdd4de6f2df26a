# LAYER ADJUSTMENTS
# Global routing leaves most of Metal2 and half of Metal3 to the detailed router for pin access, which shortens
# detailed routing. Metal4 and Metal5 are nearly all given to global routing.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# DUMMY CLOCK LOADS
# The tree builder balances its leaves with dummy loads, which drive nothing: about 560 cells and 6,600 um2 (0.4% of
# the free core). They go here, before routing, because the cells lie within 0.3% of the 52% limit after the tree
# and repair adds more area on the way to the GDS. A leaf loses the few fF of each; the own
# clock report on the routed database measures the skew that results.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "dummy clock loads: $removed removed"
