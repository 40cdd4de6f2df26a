set failures {}

# SIGN-OFF INSTALLATION CALLS
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
foreach pattern {{^\s*source\M} {at_mean_arrival|clock_arrival}} {
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      lappend failures "line needs the sign-off installation: $line"
    }
  }
}

# TIMING
sta::redirect_string_begin
set error [catch {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design carthage_dil
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
} message]
set log [sta::redirect_string_end]
puts $log
if {$error} {
  lappend failures "timer stopped: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures $line
  }
}

# SLACK AGAINST THE MODE'S OWN SDC
set file [open $::env(VIEWS_SLACK)]
set reference [dict create {*}[read $file]]
close $file
foreach side {setup hold} {
  if {![dict exists $reference $side]} {
    lappend failures "no $side slack in $::env(VIEWS_SLACK)"
  } elseif {![info exists $side]} {
    lappend failures "no $side slack from the hand-off SDC"
  } elseif {abs([set $side] - [dict get $reference $side]) > 0.0001} {
    lappend failures [format "%s slack %.4f ns, %.4f ns with the mode's own SDC" $side [set $side] [dict get $reference $side]]
  }
}

# RESULT
foreach failure $failures {
  puts "check_sdc: $failure"
}
if {[llength $failures]} {
  puts "check_sdc: FAIL, [llength $failures] problems in $::env(VIEWS_SDC)"
  exit 1
}
set report [open $::env(VIEWS_REPORT) w]
puts $report "mode SDC       setup [format %.4f [dict get $reference setup]]  hold [format %.4f [dict get $reference hold]]"
puts $report "hand-off SDC   setup [format %.4f $setup]  hold [format %.4f $hold]"
close $report
puts [format "check_sdc: pass, worst setup %.4f ns and hold %.4f ns, as with the mode's own SDC" $setup $hold]
