# DIVIDER GATES
# The tree builder pads a gated branch by its clk_core latency, which the divided clocks do not have, and clones a
# gate whose sinks lie in two groups more than 1.47 mm apart (dont_touch does not prevent it). So the divider gates
# are taken off the root while the tree is built, and so are divided sinks more than 1 mm from the median of their
# domain (the reset synchronizers beside the divider). Each keeps its net and pin in properties, and post_cts.tcl
# joins it again through delay of its own.
set block [ord::get_db_block]
proc detach {iterm} {
  set inst [$iterm getInst]
  odb::dbStringProperty_create $inst detached_clock [[$iterm getNet] getName]
  odb::dbStringProperty_create $inst detached_pin [[$iterm getMTerm] getName]
  $iterm disconnect
}

foreach clock_name {clk_div2 clk_div4} {
  foreach source [get_property [get_clocks $clock_name] sources] {
    set gate [$block findInst [get_full_name [get_cells -of_objects $source]]]
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set xs [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]]
    set ys [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]]
    set middle [expr {[llength $sinks] / 2}]
    set center_x [lindex $xs $middle]
    set center_y [lindex $ys $middle]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {hypot($x - $center_x, $y - $center_y) > [ord::microns_to_dbu 1000]} {
        detach $iterm
      }
    }
    detach [$gate findITerm CLK]
  }
}
