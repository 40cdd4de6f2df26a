# DERATED CHECK ARCS
# write_timing_model writes nominal arcs: the file is the same with and without the SDC's derates. A clock-to-output
# arc still takes the chip's derate as one cell delay, since its clock and data paths inside move the same way. A
# setup or hold arc of an input is the difference of a data path and a capture clock path that the block's OCV moves
# in opposite directions, and no derate on the instance reproduces that: without this step the func abstract reads
# scan_in setup about 0.24 ns optimistic at the slow corner. These procedures measure, on each input's worst path, how
# far the block's derates move the check (data path inside the block against the capture side's required time), and
# add that to the arc, so that the check arcs carry the block's OCV and the chip derates no check of the instance.

# Data path inside the block and required time, in ns, of the worst path from a port
# for one side (max or min) and one data transition (rise or fall), with the clock of its endpoint:
# {clock data required}, or {} when the port has no such path.
proc port_check_path {port side transition} {
  set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  if {[llength $ends] != 1} {
    error "[get_full_name $port] $side $transition: [llength $ends] path ends where one was asked for"
  }
  set end [lindex $ends 0]
  set clock [get_property $end endpoint_clock]
  if {$clock eq "NULL"} {
    # A set_max_delay path to an unclocked pin, such as the resets' in shift mode: the block times it by that bound
    # alone, and its arcs in the model are left as written ({- 0 0}).
    return [list - 0 0]
  }
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  # Setup slack is required minus arrival, hold slack arrival minus required.
  set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  # The data path counts from the port's own arrival, which holds the input delay and, for a budget with
  # -reference_pin, that pin's derated clock arrival: the chip gives the arrival, so it stays out of the offset.
  list [get_name $clock] [expr {$arrival - $start}] $required
}

# {port side transition} -> {clock data required} for every data input of the design as it is timed now.
proc port_check_paths {} {
  set table {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach transition {rise fall} {
        set path [port_check_path $port $side $transition]
        if {[llength $path]} {
          dict set table [list [get_full_name $port] $side $transition] $path
        }
      }
    }
  }
  return $table
}

# Offset in ns to add to each check arc: {port side transition} -> {clock offset}. A setup arc is data minus required
# (a larger value asks the chip for an earlier arrival); a hold arc is required minus data.
proc check_arc_offsets {derated nominal} {
  set offsets {}
  dict for {key path} $derated {
    if {![dict exists $nominal $key]} {
      error "$key: a path with the derates and none without"
    }
    lassign $path clock data required
    lassign [dict get $nominal $key] nominal_clock nominal_data nominal_required
    if {$clock ne $nominal_clock} {
      error "$key: worst path on $clock with the derates and on $nominal_clock without"
    }
    if {$clock eq "-"} {
      dict set offsets $key [list - 0]
      continue
    }
    set moved [expr {($data - $nominal_data) - ($required - $nominal_required)}]
    dict set offsets $key [list $clock [expr {[lindex $key 1] eq "max" ? $moved : -$moved}]]
  }
  dict for {key path} $nominal {
    if {![dict exists $derated $key]} {
      error "$key: a path without the derates and none with"
    }
  }
  return $offsets
}

# The Liberty text with every setup and hold arc moved by its offset. clock_ports maps a clock name to its port, which
# is the arc's related pin. Every check arc must find its offset, and every offset must be used.
proc apply_check_offsets {text offsets clock_ports} {
  set pin ""
  set related ""
  set side ""
  set transition ""
  set used {}
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set related ""
      set side ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set side ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
        if {$edge ne "rising"} {
          error "$pin: $type arc, where only rising checks are measured"
        }
        set side [expr {$check eq "setup" ? "max" : "min"}]
      } elseif {[regexp {^(recovery|removal|skew|non_seq)} $type]} {
        error "$pin: $type arc is not handled"
      } else {
        set side ""
      }
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
    } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
      set key [list $pin $side $transition]
      if {![dict exists $offsets $key]} {
        error "$pin: $side $transition check arc on $related with no measured path"
      }
      lassign [dict get $offsets $key] clock offset
      dict set used $key 1
      if {$clock eq "-"} {
        lappend lines $line
        continue
      }
      if {![dict exists $clock_ports $clock] || [dict get $clock_ports $clock] ne $related} {
        error "$pin: arc related to $related, worst $side path captured by clock $clock"
      }
      set moved [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $offset}] }]
      set line "$head[join $moved ,]$tail"
    }
    lappend lines $line
  }
  dict for {key value} $offsets {
    if {![dict exists $used $key]} {
      error "[join $key]: measured path with no check arc in the model"
    }
  }
  join $lines \n
}
