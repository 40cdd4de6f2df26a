# GAP ECO ON RELEASE 1.5
# Run by 'make gap-route' through ORFS's run target in the ECO's results folder, where gap_start.odb and
# gap_start.sdc are copies of release 1.5's final database. The spares of eco/gap/mapping.json take the gap logic,
# connected by metal and vias alone: their ties are cut on the pins that are used, the flops go onto clock leaves and
# into scan chains, and three pins of existing cells move to the new nets. Writes gap_edited.odb (connections
# changed, the changed nets not yet rerouted), gap_nets.txt, gap_windows.txt and gap_scratch.def, in which every other
# net is held (spare/held.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPARE_DIR)/held.tcl
package require json
set_thread_count $::env(NUM_CORES)
load_design gap_start.odb gap_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(GAP_MAPPING)]
set mapping [json::json2dict [read $channel]]
close $channel

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# The pins of every net that the edit touches, before it
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [net_pins $net]
  }
}

proc find_net {name} {
  global block mapping
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$name ni [dict get $mapping new_nets]} {
      error "gap eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    puts "gap eco: new net $name"
  }
  return $net
}

# SPARES
# A spare must be unused: no output connected, and every input on a tie net of its own cluster. The spares and
# their tie nets are dont_touch, which the database enforces on connections, so it is lifted from what the edit
# changes and put back on the tie nets afterwards.
set tie_nets {}
set used_flops {}
foreach entry [dict get $mapping spares] {
  set name [dict get $entry spare]
  set spare [$block findInst $name]
  if {$spare eq "NULL" || ![string match spare_* $name]} {
    error "gap eco: no spare $name"
  }
  regexp {^spare_([^_]+)_} $name -> cluster
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "gap eco: $name/[[$iterm getMTerm] getName] is already connected to [$net getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} {
        error "gap eco: $name/[[$iterm getMTerm] getName] is not on a tie of its cluster"
      }
      dict set tie_nets [$net getName] 1
    }
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  dict for {pin net_name} [dict get $entry pins] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "gap eco: $name has no pin $pin"
    }
    set net [find_net $net_name]
    touch $net
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    if {$pin eq "CLK"} {
      lappend used_flops $name
      dict set clock_leaves $net_name $name
    }
  }
  puts "gap eco: $name ([dict get $entry role]): [join [lmap {pin net} [dict get $entry pins] {string cat $pin = $net}] { }]"
}

# PINS OF EXISTING CELLS
foreach entry [dict get $mapping rewires] {
  set inst [$block findInst [dict get $entry inst]]
  if {$inst eq "NULL"} {
    error "gap eco: no instance [dict get $entry inst]"
  }
  set iterm [$inst findITerm [dict get $entry pin]]
  set from [$iterm getNet]
  if {$from eq "NULL" || [$from getName] ne [dict get $entry from]} {
    error "gap eco: [dict get $entry inst]/[dict get $entry pin] is not on [dict get $entry from]"
  }
  touch $from
  set to [find_net [dict get $entry to]]
  touch $to
  $iterm disconnect
  $iterm connect $to
  puts "gap eco: [dict get $entry inst]/[dict get $entry pin] from [dict get $entry from] to [dict get $entry to]\
    ([dict get $entry role])"
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# NETS TO ROUTE
# Every net whose pins changed. One left with a single pin (a tie that lost its only load) loses its wiring instead.
set route_nets {}
set unloaded {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[net_pins $net] eq [dict get $touched $name]} continue
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > 8} {
    error "gap eco: net $name would have $loads loads, over the Liberty fanout limit of 8"
  }
  if {[llength [$net getITerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unloaded $name
    continue
  }
  lappend route_nets $name
}
puts "gap eco: [llength $route_nets] nets whose pins changed: $route_nets"
puts "gap eco: [llength $unloaded] nets left with one pin, their wiring removed: $unloaded"

# NEIGHBOURS FREED
# From the second round on (mk/gap.mk), held nets that the detailed router's markers named in the round before
# are routed again too (spare/free_nets.py).
set channel [open $::env(GAP_FREE_FILE)]
set free_names [split [string trim [read $channel]] \n]
close $channel
foreach name $free_names {
  if {$name eq "" || $name in $route_nets} continue
  if {[$block findNet $name] eq "NULL"} {
    error "gap eco: no net $name to free"
  }
  lappend route_nets $name
  puts "gap eco: $name freed, since a marker of the round before named it"
}

# CLOCK NETS
# The only clock nets rerouted are the leaves that gained a spare flop.
set clock_routed [lsort [lmap name $route_nets {
  expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}
}]]
if {$clock_routed ne [lsort [dict keys $clock_leaves]]} {
  error "gap eco: clock nets to route ($clock_routed) are not the leaves that gained a flop ([dict keys $clock_leaves])"
}
puts "gap eco: clock nets to route: $clock_routed"

# METAL FILL CLEARED AROUND THE ROUTED NETS
# As in the rehearsal, the fill within GAP_CLEAR_UM of the box around each routed net's pins is removed, so that the
# router finds free tracks; eco/gap/refill.tcl fits it again in the same windows after routing.
set clear [expr {round($::env(GAP_CLEAR_UM) * $dbu)}]
set windows {}
foreach name $route_nets {
  set boxes [lmap iterm [[$block findNet $name] getITerms] {$iterm getBBox}]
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
puts "gap eco: $cleared metal fill shapes removed within $::env(GAP_CLEAR_UM) um of the routed nets"

orfs_write_db $::env(RESULTS_DIR)/gap_edited.odb
file copy -force $::env(RESULTS_DIR)/gap_start.sdc $::env(RESULTS_DIR)/gap_edited.sdc
set channel [open $::env(RESULTS_DIR)/gap_nets.txt w]
puts $channel [join $route_nets \n]
close $channel
set channel [open $::env(RESULTS_DIR)/gap_windows.txt w]
puts $channel [join $windows \n]
close $channel
set channel [open $::env(RESULTS_DIR)/gap_changed.txt w]
puts $channel [join [lsort [concat $route_nets $unloaded]] \n]
close $channel
hold_other_nets $route_nets $::env(RESULTS_DIR)/gap_scratch.def
