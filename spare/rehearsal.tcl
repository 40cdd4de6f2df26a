# METAL-ONLY REHEARSAL ON RELEASE 1.5
# Run by 'make spare-rehearsal' through ORFS's run target in a scratch folder, where rehearsal_start.odb and
# rehearsal_start.sdc are copies of release 1.5's final database. Not a release: it shows that a spare can be used
# by metal and via changes alone. One spare gate (REHEARSAL_SPARE, named by spare/nearest.py) takes two existing
# signals within its cluster's reach on its inputs, in place of its ties, and drives a new net that nothing reads,
# so that the function is unchanged. The two signal nets and the tie nets that lose a pin are then routed alone
# (spare/held.tcl, spare/route.tcl, spare/splice.tcl) with every other net, the fill and every cell held. Where the
# router leaves markers with a held neighbour, the next round also frees that neighbour (REHEARSAL_FREE_FILE). The
# metal fill near the routed nets is removed first (REHEARSAL_CLEAR_UM).
# Writes rehearsal_edited.odb (connections changed, those nets not yet rerouted), rehearsal_nets.txt and
# rehearsal_scratch.def.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPARE_DIR)/held.tcl
load_design rehearsal_start.odb rehearsal_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst $::env(REHEARSAL_SPARE)]
if {$spare eq "NULL"} {
  error "rehearsal: no spare $::env(REHEARSAL_SPARE)"
}
set box [$spare getBBox]
set sx [expr {([$box xMin] + [$box xMax]) / 2}]
set sy [expr {([$box yMin] + [$box yMax]) / 2}]
set inputs [lmap iterm [$spare getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]

# SIGNALS
# The nearest outputs of logic cells (not spares) whose nets are plain signals, not clocks, resets or scan, with no
# more than six loads, so that one more stays within the Liberty's fanout limit of 8 with a margin.
set limit [expr {round($::env(REHEARSAL_REACH_UM) * $dbu)}]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x + [$master getWidth] / 2 - $sx) + abs($y + [$master getHeight] / 2 - $sy)}]
  if {$distance > $limit} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[regexp {clk|rst|reset|scan} [$net getName]] || [$net getWire] eq "NULL"} continue
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$loads > 6 || [llength [$net getBTerms]] > 0} continue
    lappend candidates [list $distance [$net getName] [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < [llength $inputs]} {
  error "rehearsal: [llength $candidates] signal nets within the reach, [llength $inputs] needed"
}

# EDIT
# The spare and its tie nets are dont_touch, which the database enforces on connections: a fix lifts it from the
# cells and nets that it edits, and puts it back on the tie nets afterwards.
$spare setDoNotTouch 0
foreach iterm $inputs {
  [$iterm getNet] setDoNotTouch 0
}
set route_nets {}
set freed {}
foreach iterm $inputs candidate [lrange $candidates 0 [expr {[llength $inputs] - 1}]] {
  lassign $candidate distance name driver
  set tie_net [$iterm getNet]
  dict set freed [$tie_net getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $name]
  lappend route_nets $name
  puts "rehearsal: [$spare getName]/[[$iterm getMTerm] getName] from [$tie_net getName] to $name\
    (driver $driver, [format %.1f [expr {$distance / double($dbu)}]] um away)"
}
foreach name [dict keys $freed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] >= 2} {
    lappend route_nets $name
  } else {
    odb::dbWire_destroy [$net getWire]
    puts "rehearsal: tie net $name keeps only its tie, and loses its wiring"
  }
}
foreach name [dict keys $freed] {
  [$block findNet $name] setDoNotTouch 1
}
set out_net [odb::dbNet_create $block rehearsal_spare_out]
$output connect $out_net
puts "rehearsal: [$spare getName]/[[$output getMTerm] getName] drives rehearsal_spare_out, which nothing reads"

# NEIGHBOURS FREED
# From the second round on (mk/spare.mk), the held nets that the detailed router's markers named in the round before
# (spare/free_nets.py) are routed again too: a metal-only fix may change their metal, and [frozen] base_layers still
# holds every cell.
if {[info exists ::env(REHEARSAL_FREE_FILE)]} {
  set channel [open $::env(REHEARSAL_FREE_FILE)]
  set free_names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $free_names {
    if {$name eq "" || $name in $route_nets} continue
    if {[$block findNet $name] eq "NULL"} {
      error "rehearsal: no net $name to free"
    }
    lappend route_nets $name
    puts "rehearsal: $name freed, since a marker of the round before named it"
  }
}
puts "rehearsal: nets to route: $route_nets"

# METAL FILL CLEARED AROUND THE ROUTED NETS
# Release 1.5's metal fill stands in nearly every free track beside the wiring it was fitted to, so a net routed
# anew finds almost no room (run r25: markers with the fill and with held neighbours). As a metal-only fix does, the
# fill shapes within REHEARSAL_CLEAR_UM of the box around each routed net's pins are removed. Filling that window
# again is the fix's fill step, which the rehearsal does not take.
set clear [expr {round($::env(REHEARSAL_CLEAR_UM) * $dbu)}]
set windows {}
foreach name $route_nets {
  set net [$block findNet $name]
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend windows [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
}
set cleared 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
puts "rehearsal: $cleared metal fill shapes removed within $::env(REHEARSAL_CLEAR_UM) um of the routed nets"

orfs_write_db $::env(RESULTS_DIR)/rehearsal_edited.odb
file copy -force $::env(RESULTS_DIR)/rehearsal_start.sdc $::env(RESULTS_DIR)/rehearsal_edited.sdc
set channel [open $::env(RESULTS_DIR)/rehearsal_nets.txt w]
puts $channel [join $route_nets \n]
close $channel
hold_other_nets $route_nets $::env(RESULTS_DIR)/rehearsal_scratch.def
