# ANTENNA ROUNDS ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl after flow/eco_procs.tcl. Each round repairs against a ratio below the rule, so that a wire
# routed a little differently in another build still passes: every net whose worst antenna ratio, on any layer, is
# above 80% of its limit counts as a miss.
# A round gives each gate pin above 80% of its limit a diode of its own, beside the gate, and routes the nets whose
# pins changed again. ORFS's repair_antennas is not used, because it changes only the nets over the rule and leaves
# those just under it. The rounds end when no pin is above 80%, after at most six. The stage stops with an error if a
# net still breaks the rule after the last round, so that no database that fails antenna reaches the final stage.
set ::antenna_margin 20
set ::antenna_rounds 6
set ::antenna_diode sg13g2_antennanp
set ::antenna_report $::env(REPORTS_DIR)/5_2_eco_antennas.rpt

# Every gate pin's worst ratio as a share of its limit, from check_antennas -verbose, which writes every net's pins
# and layers to its report file. The report is about 140 MB on this block, too large for a Tcl loop, so awk reads it.
# Returns a dict net -> pin -> share (1.0 at the limit) of the pins above half their limit, and sets
# ::antenna_violated to a dict net -> pin -> 1 of the pins that the report marks as violated. A line that does not
# parse, an empty report, or a count of violated nets that disagrees with check_antennas's own, is an error.
set ::antenna_awk {
  /^Net: [^ ]+ *$/ { net = $2; pin = ""; next }
  /^  Pin: +[^ ]+ \([^ ]+\) *$/ { pin = $2; next }
  /^    Layer: [^ ]+ *$/ { next }
  /^ +(Partial|Cumulative) (side )?area ratio: +[0-9.]+ *$/ { value = $NF; have = 1; next }
  /^ +Required ratio: +[0-9.]+ \((Gate|Side|Cumulative|Cumulative side) area\)( \(VIOLATED\))? *$/ {
    if (net == "" || pin == "" || !have) { print "line " NR ": a limit without a ratio before it" > "/dev/stderr"; failed = 1; exit 1 }
    key = net " " pin
    share = $3 > 0 ? value / $3 : 0
    if (!(key in best) || share > best[key]) best[key] = share
    if ($0 ~ /VIOLATED/) violated[key] = 1
    have = 0
    lines++
    next
  }
  /^ *$/ { next }
  { print "line " NR " does not parse: " $0 > "/dev/stderr"; failed = 1; exit 1 }
  END {
    if (failed) exit 1
    if (lines == 0) { print "no ratio in the report" > "/dev/stderr"; exit 1 }
    for (key in best) if (best[key] > 0.5 || key in violated) print key, best[key], (key in violated) ? 1 : 0
  }
}
proc antenna_shares {} {
  set rule_count [check_antennas -verbose -report_file $::antenna_report]
  set shares {}
  set ::antenna_violated {}
  foreach line [lsort [split [string trim [exec awk $::antenna_awk $::antenna_report]] \n]] {
    lassign [split $line " "] net pin share violated
    dict set shares $net $pin $share
    if {$violated} {
      dict set ::antenna_violated $net $pin 1
    }
  }
  if {[dict size $::antenna_violated] != $rule_count} {
    error "antenna report: [dict size $::antenna_violated] nets marked as violated, check_antennas counts $rule_count"
  }
  return $shares
}

# A net, instance or pin of the block by the name that the antenna report gives, which may carry escapes.
proc find_object {method name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set object [$block $method $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "ECO: $method finds nothing named $name, from the antenna report"
}

# A diode beside each pin given (a dict net -> pin -> share), placed at the pin and legalized with every other cell
# locked. Returns the number of diodes.
proc diodes_at_gates {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set diodes {}
  dict for {net_name net_pins} $pins {
    set net [find_object findNet $net_name]
    dict for {pin share} $net_pins {
      lassign [[find_object findITerm $pin] getAvgXY] found x y
      set name antenna_gate_[incr ::antenna_gate_count]
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set diodes $name 1
      puts $::report_file "diode $name at the gate of $pin ([format %.2f $share] of its limit)"
    }
  }
  if {[dict size $diodes]} {
    legalize_changed $diodes
  }
  return [dict size $diodes]
}

# Returns the number of nets still above the margin.
proc antenna_rounds {} {
  set margin_share [expr {1.0 - $::antenna_margin / 100.0}]
  set ::antenna_gate_count 0
  for {set round 1} {1} {incr round} {
    set shares [antenna_shares]
    set near {}
    dict for {net pins} $shares {
      dict for {pin share} $pins {
        if {$share > $margin_share} {
          dict set near $net $pin $share
        }
      }
    }
    set over [lsort [dict keys $::antenna_violated]]
    set line [format "antenna check %d: %d nets over the rule, %d nets (%d pins) over %.0f%% of it" $round \
      [llength $over] [dict size $near] [llength [concat {*}[lmap pins [dict values $near] {dict keys $pins}]]] \
      [expr {$margin_share * 100}]]
    puts $line
    puts $::report_file "$line: [join [dict keys $near] { }]"
    flush $::report_file
    if {[dict size $near] == 0 || $round > $::antenna_rounds} break
    set before [net_pins]
    global_route -start_incremental
    diodes_at_gates $near
    global_route -end_incremental
    global_connect
    destroy_changed $before
    reroute
  }
  if {[llength $over]} {
    error "ECO: [llength $over] nets break an antenna rule after [expr {$round - 1}] antenna rounds: [join $over { }]"
  }
  return [dict size $near]
}
