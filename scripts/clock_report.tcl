set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [expr {[info exists ::env(CLOCK_LIBERTY)] ? $::env(CLOCK_LIBERTY) : [list \
  $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_libs/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib]}]

# TARGETS IN NS
# The specification gives the means without a tolerance. We hold them to 0.1 ns, a sixth of the skew budget.
set mean_target {clk_core 2.7 clk_div2 3.2 clk_div4 3.2}
set mean_tolerance 0.1
set skew_limit 0.6
set crossing_limit 0.5

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {name detail} {
  puts [format "%-4s %-24s %s" NOTE $name $detail]
}

proc finish {} {
  global failures
  puts [expr {$failures ? "CLOCK TREE FAIL ($failures)" : "CLOCK TREE PASS"}]
  exit [expr {$failures ? 1 : 0}]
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

# INPUTS
foreach file [concat [list $odb_file $sdc_file] $liberty_files [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {$file eq "" || ![file exists $file]} {
    result 0 input "missing file '$file' (CLOCK_ODB, CLOCK_SDC, CLOCK_LIBERTY, CLOCK_SPEF)"
    finish
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef_file
  set parasitics [file tail $spef_file]
}
worst_slack -max
note setup "[file tail $odb_file], [file tail $sdc_file], slow corner only, parasitics from $parasitics"
note pins "flop and latch clock pins (clock gates excluded) and SRAM A_CLK pins, rising edge, midway between early and late"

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
array set arrival {}
array set sink_clock {}
set domain {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set times [rise_arrivals $pin]
  if {![dict size $times]} {
    incr unclocked
  }
  dict for {clock_name time} $times {
    set arrival($name) $time
    set sink_clock($name) $clock_name
    dict lappend domain $clock_name $name
  }
}
result [expr {$unclocked == 0}] clocked_sinks "[llength $sinks] sinks, $unclocked without a propagated rising clock"

foreach clock_name [dict keys $mean_target] {
  if {![dict exists $domain $clock_name]} {
    result 0 $clock_name "no sink of this clock in [file tail $sdc_file]"
    continue
  }
  set times {}
  set macro_times {}
  foreach name [dict get $domain $clock_name] {
    lappend times $arrival($name)
    if {[string match */A_CLK $name]} {
      lappend macro_times $arrival($name)
    }
  }

  set average [mean $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set target [dict get $mean_target $clock_name]
  set macro_text [expr {[llength $macro_times] ? [format ", %d SRAMs %.3f to %.3f" [llength $macro_times] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : ""}]
  result [expr {abs($average - $target) <= $mean_tolerance}] "${clock_name}_insertion" \
    [format "mean %.3f ns (target %.1f +- %.1f), min %.3f, max %.3f over %d pins%s" \
      $average $target $mean_tolerance $low $high [llength $times] $macro_text]
  result [expr {$high - $low <= $skew_limit}] "${clock_name}_skew" \
    [format "%.3f ns (limit %.1f)" [expr {$high - $low}] $skew_limit]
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

  result [expr {abs([dict get $crossing worst]) <= $crossing_limit}] ${divided}_crossing \
    [format "%.3f ns worst, capture minus launch (limit %.1f), over %d paths (%d to scan pins)" \
      [dict get $crossing worst] $crossing_limit [dict get $crossing paths] [dict get $crossing scan_paths]]
  note ${divided}_worst_pair [dict get $crossing worst_pair]
  foreach clock_name [list clk_core $divided] {
    set times [dict values [dict get $crossing side $clock_name]]
    note ${divided}_${clock_name} [format "%d crossing registers of %s, %.3f to %.3f ns, mean %.3f" [llength $times] \
      $clock_name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
}

finish
