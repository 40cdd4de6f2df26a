# LEAF DRIVERS
# The tree builder drives every leaf with sg13g2_buf_16, whose own internal power was a third of release 1.6's
# (doc/plan.rst, Power), though a leaf holds at most eight clock pins. Each leaf buffer takes the smallest of
# sg13g2_buf_4, _8 and _16 that keeps its clock pins under 0.12 ns at the slow corner, and each buffer of the level
# above the leaves the smaller of sg13g2_buf_8 and _16 that keeps its leaf inputs under 0.15 ns. The tree is then
# padded and trimmed as before (post_cts.tcl), which moves the means back to their targets.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# All buffers take the first cell of the list, and those over the limit the next, in rounds.
proc resize_for_slew {insts cells limit} {
  set counts {}
  set left $insts
  foreach cell $cells {
    foreach inst $left {
      replace_cell $inst $cell
    }
    estimate_parasitics -placement
    set over {}
    foreach inst $left {
      if {$cell ne [lindex $cells end] && [worst_load_slew $inst] > $limit} {
        lappend over $inst
      } else {
        dict incr counts $cell
      }
    }
    set left $over
  }
  return $counts
}

set leaves [get_cells -filter "ref_name == sg13g2_buf_16" clkbuf_leaf_*]
puts "leaf drivers: [resize_for_slew $leaves {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.12]"
set upper [get_cells -filter "ref_name == sg13g2_buf_16" clkbuf_*__f_*]
puts "leaf feeders: [resize_for_slew $upper {sg13g2_buf_8 sg13g2_buf_16} 0.15]"

# TREE HOOKS
# With these leaves the last root delay cell's neighbours on post_cts.tcl's ladder put the clk_core mean 0.042 ns
# under and 0.047 ns over 2.70 ns, so the trim alternates between them against its 0.04 ns tolerance and ends with an
# edit that is never legalized. The tolerance is 0.05 ns here, well inside the plan's 0.1 ns.
set channel [open [file join $::env(FLOW_DIR) post_cts.tcl]]
set script [read $channel]
close $channel
set old "set ::root_tolerance 0.04"
if {[llength [regexp -all -inline -- $old $script]] != 1} {
  error "clock leaves: '$old' not found once in post_cts.tcl"
}
eval [string map [list $old "set ::root_tolerance 0.05"] $script]
