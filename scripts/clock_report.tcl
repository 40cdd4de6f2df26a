set repository [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$repository/constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set config_file $repository/flow/config.mk
set targets_file $repository/flow/clock_targets.tcl

set failures 0
set reported {}
proc result {ok name detail} {
  global failures reported
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  lappend reported $name
  if {!$ok} {
    incr failures
  }
}

proc note {name detail} {
  puts [format "%-4s %-24s %s" NOTE $name $detail]
}

# A check that was expected but never reported counts as a failure, so a section that stops early cannot pass.
proc finish {} {
  global failures reported expected
  foreach name $expected {
    if {$name ni $reported} {
      result 0 $name "not reported"
    }
  }
  puts [expr {$failures ? "CLOCK TREE FAIL ($failures)" : "CLOCK TREE PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

set expected {inputs targets clocked_sinks}
if {$spef_file ne ""} {
  lappend expected clock_net_parasitics
}
foreach clock_name {clk_core clk_div2 clk_div4} {
  lappend expected ${clock_name}_skew
  if {$corner eq "slow"} {
    lappend expected ${clock_name}_insertion ${clock_name}_window
  }
}
lappend expected clk_div2_crossing clk_div4_crossing

# TARGETS
set targets_error ""
if {[catch {source $targets_file} message]} {
  set targets_error $message
} else {
  foreach name {clock_mean(clk_core) clock_mean(clk_div2) clock_mean(clk_div4) clock_mean_tolerance clock_skew_limit
      clock_crossing_limit clock_window(clk_core) clock_window(clk_div2) clock_window(clk_div4) clock_window(sram)
      clock_window(late_tap)} {
    if {![info exists $name]} {
      append targets_error " $name missing"
    }
  }
}
if {$targets_error ne ""} {
  result 0 targets "[file tail $targets_file]: $targets_error"
  finish
}
result 1 targets [format "means %.2f, %.2f, %.2f +- %.2f ns, skew %.2f ns, crossing %.2f ns, from %s" \
  $clock_mean(clk_core) $clock_mean(clk_div2) $clock_mean(clk_div4) $clock_mean_tolerance $clock_skew_limit \
  $clock_crossing_limit [file tail $targets_file]]

# LIBERTY OF THE CORNER
# The flow configuration names each corner's files. Its variables are expanded here, and any that is left unresolved
# fails the run rather than loading another corner's file.
if {$corner ni {slow fast}} {
  result 0 inputs "CLOCK_CORNER is '$corner', not slow or fast"
  finish
}
if {[info exists ::env(CLOCK_LIBERTY)]} {
  set liberty_files $::env(CLOCK_LIBERTY)
} else {
  set make_variables [dict create PDK_ROOT $::env(PDK_ROOT) FLOW_HOME $::env(FLOW_HOME)]
  set settings [read [open $config_file]]
  regsub -all {\\\n} $settings " " settings
  foreach line [split $settings \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set make_variables $name $value
    }
  }
  dict set make_variables PLATFORM_DIR {$(FLOW_HOME)/platforms/$(PLATFORM)}
  set variable [string toupper $corner]_LIB_FILES
  set liberty_files [expr {[dict exists $make_variables $variable] ? "\$($variable)" : ""}]
  while {[regexp {\$\((\w+)\)} $liberty_files reference name] && [dict exists $make_variables $name]} {
    set liberty_files [string map [list $reference [dict get $make_variables $name]] $liberty_files]
  }
  if {$liberty_files eq "" || [string first "\$" $liberty_files] >= 0} {
    result 0 inputs "[file tail $config_file] gives no file list for $variable ('$liberty_files')"
    finish
  }
}

# INPUTS
set input_files [concat [list $odb_file $sdc_file] $liberty_files]
if {$spef_file ne ""} {
  lappend input_files $spef_file
}
foreach file $input_files {
  if {$file eq "" || ![file exists $file]} {
    result 0 inputs "missing file '$file' (CLOCK_ODB, CLOCK_SDC, CLOCK_SPEF, Liberty of the $corner corner)"
    finish
  }
}
if {[llength $liberty_files] != 2 || [llength [lsearch -all $liberty_files *$corner*]] != 2} {
  result 0 inputs "expected one cell and one SRAM Liberty file of the $corner corner, got [lmap file $liberty_files {file tail $file}]"
  finish
}
result 1 inputs "$corner corner, [join [lmap file $liberty_files {file tail $file}] {, }]"

foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {[catch {read_spef $spef_file} message]} {
    result 0 clock_net_parasitics "read_spef [file tail $spef_file] failed: $message"
    finish
  }
  set parasitics "[file tail $spef_file] (extracted)"
}
worst_slack -max
note setup "[file tail $odb_file], [file tail $sdc_file], $corner corner, parasitics from $parasitics"
note pins "flop and latch clock pins (clock gates excluded) and SRAM A_CLK pins, rising edge, midway between early and late"
if {$corner eq "fast"} {
  note fast_corner "the means and windows are slow-corner targets, so only skew and crossing skew are checked here"
}

# CLOCK NET PARASITICS
# A SPEF that misses a clock net would leave that net with no wire delay at all, so every net on the clock network
# must carry parasitics from the file.
if {$spef_file ne ""} {
  set scene [sta::cmd_scene]
  set clock_nets 0
  set bare_nets {}
  foreach net [get_nets -hierarchical *] {
    foreach pin [sta::net_driver_pins $net] {
      if {[sta::is_clock $pin]} {
        incr clock_nets
        if {![sta::parasitics_annotated $pin $scene]} {
          lappend bare_nets [get_full_name $net]
        }
        break
      }
    }
  }
  result [expr {$clock_nets > 0 && [llength $bare_nets] == 0}] clock_net_parasitics \
    "[llength $bare_nets] of $clock_nets clock nets without parasitics[expr {[llength $bare_nets] ? \
      " (first: [join [lrange $bare_nets 0 4] {, }])" : ""}]"
}

# Rising-edge arrivals at a pin in ns, {clock time}, each midway between the early and late (derated) values.
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
        dict lappend times $name [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
      }
    }
    $paths finish
  }
  dict map {name values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc range_text {times} {
  format "%d pins, %.3f to %.3f ns" [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc outside {times window} {
  lassign $window low high
  llength [lmap time $times {expr {$time < $low || $time > $high ? $time : [continue]}}]
}

# SINKS AND ARRIVALS
set sinks [all_registers -clock_pins]
set sink_names [lmap pin $sinks {get_full_name $pin}]
foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] && [get_full_name $pin] ni $sink_names} {
      lappend sinks $pin
    }
  }
}
set unclocked 0
set tied_spares 0
array set arrival {}
array set sink_clock {}
set domain {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set times [rise_arrivals $pin]
  if {![dict size $times]} {
    # A spare flop of release 1.5 whose clock pin is still on its cluster's tie net is off the tree by plan
    # (doc/plan.rst, Spare cells); it is counted on its own line.
    set net [get_nets -quiet -of_objects $pin]
    if {[string match spare_*_dff/CLK $name] && $net ne "" && [regexp {^spare_.*_(lo|hi)\d+$} [get_full_name $net]]} {
      incr tied_spares
      continue
    }
    incr unclocked
  }
  dict for {clock_name time} $times {
    set arrival($name) $time
    set sink_clock($name) $clock_name
    dict lappend domain $clock_name $name
  }
}
result [expr {$unclocked == 0}] clocked_sinks "[expr {[llength $sinks] - $tied_spares}] sinks, $unclocked without a propagated rising clock"
if {$tied_spares > 0} {
  note spare_flops "$tied_spares spare flops with their clock pin tied, off the tree by plan"
}

# INSERTION DELAY, SKEW AND WINDOWS
set macro_times {}
foreach clock_name {clk_core clk_div2 clk_div4} {
  if {![dict exists $domain $clock_name]} {
    result 0 ${clock_name}_skew "no sink of this clock in [file tail $sdc_file]"
    continue
  }
  set times {}
  foreach name [dict get $domain $clock_name] {
    lappend times $arrival($name)
    if {[string match */A_CLK $name]} {
      lappend macro_times $arrival($name)
    }
  }

  set average [mean $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set target $clock_mean($clock_name)
  set detail [format "mean %.3f ns (target %.2f +- %.2f), min %.3f, max %.3f over %d pins" \
    $average $target $clock_mean_tolerance $low $high [llength $times]]
  if {$corner eq "slow"} {
    result [expr {abs($average - $target) <= $clock_mean_tolerance}] ${clock_name}_insertion $detail
  } else {
    note ${clock_name}_insertion $detail
  }
  result [expr {$high - $low <= $clock_skew_limit}] ${clock_name}_skew \
    [format "%.3f ns (limit %.2f)" [expr {$high - $low}] $clock_skew_limit]
  if {$corner eq "slow"} {
    set window $clock_window($clock_name)
    set count [outside $times $window]
    result [expr {$count == 0}] ${clock_name}_window \
      "$count of [llength $times] pins outside [lindex $window 0] to [lindex $window 1] ns"
  }
}

if {[llength $macro_times]} {
  set detail "SRAM A_CLK, [range_text $macro_times]"
  if {$corner eq "slow"} {
    set window $clock_window(sram)
    append detail ", [outside $macro_times $window] outside [lindex $window 0] to [lindex $window 1] ns"
  }
  note sram_pins $detail
} else {
  result 0 sram_pins "no SRAM A_CLK pin on a clock"
}

# CROSSINGS
# Every timed path between the two domains counts, in either direction and scan data pins included, because func mode
# times those too. Each query's paths are read before the next query frees them.
proc domain_cells {clock_name} {
  set names {}
  foreach name [dict get $::domain $clock_name] {
    if {![string match */A_CLK $name]} {
      lappend names [file dirname $name]
    }
  }
  get_cells $names
}

proc clock_pin_of {pin} {
  set instance [file dirname [get_full_name $pin]]
  foreach name [array names ::arrival -glob [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $instance]/*] {
    if {[file dirname $name] eq $instance} {
      return $name
    }
  }
  return ""
}

proc read_crossings {from to} {
  global crossing
  set ends [find_timing_paths -from $from -to $to -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [clock_pin_of [get_property $end startpoint]]
    set capture [clock_pin_of [get_property $end endpoint]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    dict incr crossing paths
    if {[get_property [get_property $end endpoint] lib_pin_name] in {SCD SCE}} {
      dict incr crossing scan_paths
    }
    set skew [expr {$::arrival($capture) - $::arrival($launch)}]
    if {abs($skew) >= abs([dict get $crossing worst])} {
      dict set crossing worst $skew
      dict set crossing worst_pair "$launch to $capture"
    }
    foreach name [list $launch $capture] {
      dict set crossing side $::sink_clock($name) $name $::arrival($name)
    }
  }
}

set late_taps {}
foreach divided {clk_div2 clk_div4} {
  if {![dict exists $domain clk_core] || ![dict exists $domain $divided]} {
    result 0 ${divided}_crossing "a clock is missing, so the crossing registers cannot be found"
    continue
  }
  set crossing {paths 0 scan_paths 0 worst 0.0 worst_pair "" side {}}
  set core_cells [domain_cells clk_core]
  set divided_cells [domain_cells $divided]
  read_crossings $core_cells $divided_cells
  read_crossings $divided_cells $core_cells
  if {![dict exists $crossing side clk_core] || ![dict exists $crossing side $divided]} {
    result 0 ${divided}_crossing "no timed path between clk_core and $divided registers"
    continue
  }

  result [expr {abs([dict get $crossing worst]) <= $clock_crossing_limit}] ${divided}_crossing \
    [format "%.3f ns worst, capture minus launch (limit %.2f), over %d paths (%d to scan pins)" \
      [dict get $crossing worst] $clock_crossing_limit [dict get $crossing paths] [dict get $crossing scan_paths]]
  note ${divided}_worst_pair [dict get $crossing worst_pair]
  foreach clock_name [list clk_core $divided] {
    set times [dict values [dict get $crossing side $clock_name]]
    note ${divided}_${clock_name} [format "%d crossing registers of %s, %.3f to %.3f ns, mean %.3f" [llength $times] \
      $clock_name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  set late_taps [dict merge $late_taps [dict get $crossing side clk_core]]
}

# The clk_core registers that meet either divided clock, once each, against the padding window of the late taps.
if {[dict size $late_taps]} {
  set times [dict values $late_taps]
  set detail "crossing registers of clk_core, [range_text $times]"
  if {$corner eq "slow"} {
    set window $clock_window(late_tap)
    append detail ", [outside $times $window] outside [lindex $window 0] to [lindex $window 1] ns"
  }
  note late_taps $detail
}

finish
