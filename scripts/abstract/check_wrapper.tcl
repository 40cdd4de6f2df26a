set table_file $::env(CHECK_TABLE)
set work [file dirname $::env(CHECK_OUT)]

# BLOCK TABLE
set handle [open $table_file]
set rows [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
close $handle

# WRAPPER NETLIST
# The wrapper has the block's ports and one instance of the abstract, so that the budgets are applied at ports.
set widths {}
foreach row $rows {
  if {[lindex $row 0] ne "port"} continue
  lassign $row - name direction
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
  } else {
    set base $name
    set width 0
  }
  if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $width} {
    dict set widths $base [list $direction $width]
  }
}
set declarations {}
set connections {}
dict for {base entry} $widths {
  lassign $entry direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [expr {$direction eq "input" ? "input" : "output"}] wire $range$base"
  lappend connections "    .$base\($base\)"
}
set netlist $work/wrapper.v
set handle [open $netlist w]
puts $handle "module carthage_dil_wrapper (\n[join $declarations ,\n]\n);\n  carthage_dil u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $handle

# LIBRARIES AND LINK
read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_LIB)
read_verilog $netlist
link_design carthage_dil_wrapper

# CLOCKS
# Clocks with a source port are put on the wrapper's port. Clocks made inside the block become virtual clocks with
# the same waveform, and their ports take the multicycle paths that doc/integration.rst gives the chip.
set port_clocks {}
set periods {}
foreach row $rows {
  if {[lindex $row 0] ne "clock"} continue
  lassign $row - name period rise fall port
  dict set periods $name $period
  if {$port eq "-"} {
    create_clock -name $name -period $period -waveform [list $rise $fall]
  } else {
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
    set_propagated_clock [get_clocks $name]
    dict set port_clocks $name $period
  }
}

# MARGINS AND ELECTRICALS
# The clock ports get no driving cell, because the abstract's clock arcs already count from a driven clock port. The
# block's OCV derates are applied here as the chip applies its own: write_timing_model writes nominal arcs (the same
# file with and without the derates in its SDC).
foreach row $rows {
  switch -- [lindex $row 0] {
    uncertainty { set_clock_uncertainty -[lindex $row 1] [lindex $row 2] [all_clocks] }
    driver { set_driving_cell -lib_cell [lindex $row 1] [all_inputs -no_clocks] }
    load { set_load [lindex $row 1] [all_outputs] }
    derate { set_timing_derate -[lindex $row 1] -[lindex $row 2] [lindex $row 3] }
  }
}

# PORT BUDGETS
foreach row $rows {
  if {[lindex $row 0] ne "delay"} continue
  lassign $row - port direction clock side value arrival
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$side [expr {$value + $arrival}] -add_delay [get_ports $port]
  } else {
    set_output_delay -clock $clock -$side [expr {$value - $arrival}] -add_delay [get_ports $port]
  }
  if {![dict exists $port_clocks $clock] && [dict size $port_clocks] == 1} {
    set ratio [expr {round([dict get $periods $clock] / [lindex [dict values $port_clocks] 0])}]
    if {$direction eq "input"} {
      set_multicycle_path -setup $ratio -end -to [get_pins u_block/$port]
      set_multicycle_path -hold [expr {$ratio - 1}] -end -to [get_pins u_block/$port]
    } else {
      set_multicycle_path -setup $ratio -start -through [get_pins u_block/$port]
      set_multicycle_path -hold [expr {$ratio - 1}] -start -through [get_pins u_block/$port]
    }
  }
}

# PORT SLACKS
source [file join [file dirname [info script]] port_slack.tcl]
set handle [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
  foreach side {max min} {
    puts $handle [join [list slack [get_full_name $port] $side [port_slack $port $side]] \t]
  }
}
close $handle
