# ECO PROCEDURES
# Shared by the clock trim (flow/eco_clock.tcl) and the ECO session (flow/eco.tcl). Each session opens its report as
# ::report_file.

# Each corner gets the extraction with its capacitance scaled as sign-off and the views scale it (mk/corners.mk:
# 1.12 at the slow corner, 0.88 at the fast one). The extraction runs in a session of its own for each corner
# (flow/eco_extract.tcl) on a database written for it, so that this session's wires are never rewritten.
proc extract {odb_file corners} {
  set ::env(ECO_ODB) $odb_file
  foreach corner $corners {
    set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    set ::env(ECO_CAP_SCALE) $::env(CAP_SCALE_$corner)
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [file join $::env(FLOW_DIR) eco_extract.tcl] \
      >@ stdout 2>@ stderr
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Each net's pins with their cell and place, to find the nets that an edit touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

# Nets whose pins changed since 'before' lose their wires. Returns their count.
proc destroy_changed {before} {
  set block [ord::get_db_block]
  set after [net_pins]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts $::report_file "rerouted nets: $changed"
  flush $::report_file
  return $changed
}

proc route_changed {before} {
  set changed [destroy_changed $before]
  reroute
  return $changed
}

proc reroute {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 10 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
}

# Legalizes the cells named in a dict with every other placed cell locked, so that only they move.
proc legalize_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
