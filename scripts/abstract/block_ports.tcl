set sdc_file $::env(VIEW_SDC)
set table_file $::env(VIEW_TABLE)
set script_dir [file dirname [file normalize [info script]]]

# PORT DELAY RECORD
# Every set_input_delay and set_output_delay of the mode's SDC is recorded as it is read, so that the wrapper can
# apply the same budgets with each reference pin replaced by its clock arrival.
set delays {}
proc record_delay {command arguments} {
  global delays
  set clock ""
  set reference ""
  set sides {max min}
  set words [lrange $arguments 0 end-2]
  for {set i 0} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { set reference [lindex $words [incr i]] }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      default {
        puts "Error: $command option [lindex $words $i] is not handled"
        exit 1
      }
    }
  }
  set value [lindex $arguments end-1]
  foreach port [get_ports [lindex $arguments end]] {
    foreach side $sides {
      lappend delays [list $command [get_full_name $port] $clock $side $value $reference]
    }
  }
}

# Margins and port electricals, as the wrapper needs them.
set settings {}
proc record_setting {command arguments} {
  global settings
  switch -- $command {
    set_clock_uncertainty {
      if {[llength $arguments] != 3 || [lindex $arguments 0] ni {-setup -hold}} {
        puts "Error: set_clock_uncertainty $arguments is not handled"
        exit 1
      }
      lappend settings [list uncertainty [string range [lindex $arguments 0] 1 end] [lindex $arguments 1]]
    }
    set_driving_cell {
      if {[lindex $arguments 0] ne "-lib_cell" || [llength $arguments] != 3} {
        puts "Error: set_driving_cell $arguments is not handled"
        exit 1
      }
      lappend settings [list driver [lindex $arguments 1]]
    }
    set_load {
      if {[llength $arguments] != 2} {
        puts "Error: set_load $arguments is not handled"
        exit 1
      }
      lappend settings [list load [lindex $arguments 0]]
    }
    set_timing_derate {
      if {[llength $arguments] != 3 || [lindex $arguments 0] ni {-early -late} \
          || [lindex $arguments 2] ni {-cell_delay -net_delay}} {
        puts "Error: set_timing_derate $arguments is not handled"
        exit 1
      }
      lappend settings [list derate [string range [lindex $arguments 0] 1 end] \
        [string range [lindex $arguments 2] 1 end] [lindex $arguments 1]]
    }
  }
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::block_$command
  proc ::$command {args} "record_delay $command \$args; uplevel 1 \[list ::block_$command\] \$args"
}
foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate} {
  rename ::$command ::block_$command
  proc ::$command {args} "record_setting $command \$args; uplevel 1 \[list ::block_$command\] \$args"
}
source $script_dir/load.tcl

# Late or early rising clock arrival at a pin in ns, over every clock that reaches it.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

source [file join [file dirname [info script]] port_slack.tcl]

# TABLE
# Arrivals are read from the timer's own search, which runs only when a slack is asked for.
worst_slack -max
worst_slack -min
set handle [open $table_file w]
foreach setting $settings {
  puts $handle [join $setting \t]
}
foreach port [get_ports *] {
  puts $handle [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach clock [all_clocks] {
  set port "-"
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      set port [get_full_name $source]
    }
  }
  set edges [lmap edge {rise fall} { format %.4f [expr {[$clock time $edge] * 1e9}] }]
  puts $handle [join [list clock [get_name $clock] [get_property $clock period] {*}$edges $port] \t]
}
foreach delay $delays {
  lassign $delay command port clock side value reference
  set arrival 0
  if {$reference ne ""} {
    # Max budgets count from the late arrival at the reference pin and min budgets from the early one, on inputs
    # and outputs alike, as the block's own checks do. The early arrival for the outputs' max budgets would put
    # phase_div2 setup about 0.25 ns below the block's slack.
    set arrival [clock_arrival $reference $side]
    if {$arrival eq ""} {
      puts "Error: no clock arrival at the reference pin of $port"
      exit 1
    }
  }
  puts $handle [join [list delay $port [expr {$command eq "set_input_delay" ? "input" : "output"}] $clock $side $value $arrival] \t]
}
foreach port [get_ports *] {
  foreach side {max min} {
    puts $handle [join [list slack [get_full_name $port] $side [port_slack $port $side]] \t]
  }
}
close $handle
