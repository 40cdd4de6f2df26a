# CLOCK FANOUT
# The kit's Liberty allows a fanout of 8, on clock nets too. The tree builder keeps its leaf clusters to
# CTS_CLUSTER_SIZE, but the first buffer of a small gated tree can drive 16 to 32 loads. Every clock net with
# more than 8 loads gets its loads cut into groups of at most 8 by halving along the longer side, and each group a
# buffer of its own at its centre, so that all of the net's sinks gain the same stage. Where the builder's dummy
# loads tip a net over the limit, they are removed instead. Sourced by post_cts.tcl, ahead
# of the delay padding.
set ::clock_fanout_limit 8
set ::clock_dummies_removed 0

# Nets of the clock network below a net, through buffers, inverters, delay cells, clock gates and the root mux.
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} $master]} continue
    if {[[$iterm getMTerm] getName] in {GATE SCE S}} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Splits a list of ITerms into groups of at most the limit, halving along the longer side of their box.
proc split_groups {iterms} {
  if {[llength $iterms] <= $::clock_fanout_limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set ::split_axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] $::split_axis] - [lindex [$b getAvgXY] $::split_axis]}}}} $iterms]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

proc split_clock_fanout {root_nets} {
  set block [ord::get_db_block]
  set count 0
  set changed 1
  while {$changed} {
    set changed 0
    # The nets go in order of name, because objects sort by their handles, which hold memory addresses, and the
    # buffers would then be inserted and named in a different order from run to run.
    set names {}
    foreach root $root_nets {
      lappend names {*}[lmap net [clock_nets_below $root] {$net getName}]
    }
    foreach net [lmap name [lsort -unique $names] {$block findNet $name}] {
      set loads [net_loads $net]
      if {[llength $loads] <= $::clock_fanout_limit} continue
      # The builder's dummy loads (buffers with no output net) go first.
      foreach iterm $loads {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[llength $loads] > $::clock_fanout_limit && $output ne "NULL" && [$output getNet] eq "NULL"} {
          odb::dbInst_destroy $inst
          set loads [net_loads $net]
          incr ::clock_dummies_removed
        }
      }
      if {[llength $loads] <= $::clock_fanout_limit} continue
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      set cell [expr {[string match sg13g2_buf_* $master] ? $master : "sg13g2_buf_8"}]
      set groups [split_groups $loads]
      foreach group $groups {
        set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
        set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
          [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
        set pins [concat {*}[lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -location $location \
          -buffer_name clock_fanout -net_name clock_fanout_net
        incr count
      }
      puts "clock fanout: [$net getName] had [llength $loads] loads, now [llength $groups] buffers of $cell"
      set changed 1
    }
  }
  return $count
}

# Clock nets whose driver still has more loads than the limit.
proc clock_fanout_misses {root_nets} {
  set misses {}
  foreach root $root_nets {
    foreach net [clock_nets_below $root] {
      set loads [llength [net_loads $net]]
      if {$loads > $::clock_fanout_limit} {
        lappend misses "[$net getName] $loads"
      }
    }
  }
  lsort -unique $misses
}
