# LLR RANGE ECO ON RELEASE 1.2'S FINAL DATABASE
# Run by 'make eco-route' through ORFS's run target, in the ECO's own results folder, where eco_start.odb and
# eco_start.sdc are copies of release 1.2's 6_final.odb and 6_final.sdc. Writes 5_route.odb and 5_route.sdc, which
# ORFS's final stage then reads.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco_start.odb eco_start.sdc
source [file join $::env(FLOW_DIR) eco_procs.tcl]
set block [ord::get_db_block]
set report_file [open $::env(REPORTS_DIR)/eco_llr_range.rpt w]

proc report_line {text} {
  puts $text
  puts $::report_file $text
  flush $::report_file
}

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_line "start: [dict size $start_cells] instances, [llength [$block getNets]] nets"

# LANE REGISTERS
# u_demapper/llr_data holds five lanes of five bits, lane k in bits 5k to 5k + 4.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_demapper/llr_data\\?\[([0-9]+)\\?\]\$_DFF_PN0_$} [$inst getName] -> bit]} {
    dict set flops $bit $inst
  }
}
if {[dict size $flops] != 25} {
  error "ECO: [dict size $flops] llr_data registers found in u_demapper, 25 expected"
}
proc data_net {bit} {
  set net [[[dict get $::flops $bit] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "ECO: llr_data bit $bit has no net on its D pin"
  }
  return $net
}

# FILLERS OUT
# The fillers leave for the edit and come back at the end (eco/llr_range/fill.tcl).
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
report_line "fillers taken out for the edit: [llength $fillers]"

# CLAMP GATES
# Release 1.2 writes 10000 (-16) into a lane exactly when D >>> s is -16 or below, and never for a lane that the
# modulation leaves at zero, so the patched value differs only in bit 0:
#   bit0 = d0 | (d4 & ~(d1 | d2 | d3))
# One NOR3 and one AO21 a lane compute it from the lane's own register inputs, and the AO21 drives bit 0's D pin.
# The rest of each lane's logic stays as it is.
set before [net_pins]
global_route -start_incremental
set nor_master [[ord::get_db] findMaster sg13g2_nor3_1]
set or_master [[ord::get_db] findMaster sg13g2_a21o_1]
set added {}
for {set lane 0} {$lane < 5} {incr lane} {
  set low_bit [expr {5 * $lane}]
  foreach index {0 1 2 3 4} {
    set d$index [data_net [expr {$low_bit + $index}]]
  }
  set flop [dict get $flops $low_bit]
  lassign [$flop getLocation] x y

  set low [odb::dbNet_create $block u_demapper/llr_clamp_low_$lane]
  set clamped [odb::dbNet_create $block u_demapper/llr_clamp_bit0_$lane]
  set nor [odb::dbInst_create $block $nor_master u_demapper/llr_clamp_nor_$lane]
  set or [odb::dbInst_create $block $or_master u_demapper/llr_clamp_or_$lane]
  [$nor findITerm A] connect $d1
  [$nor findITerm B] connect $d2
  [$nor findITerm C] connect $d3
  [$nor findITerm Y] connect $low
  [$or findITerm A1] connect $d4
  [$or findITerm A2] connect $low
  [$or findITerm B1] connect $d0
  [$or findITerm X] connect $clamped
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $clamped

  foreach inst [list $nor $or] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set added [$inst getName] 1
  }
  report_line "lane $lane: [$nor getName] and [$or getName] drive the D pin of [$flop getName] (bit $low_bit)"
}
legalize_changed $added
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  report_line "placed $name at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
}
global_route -end_incremental
global_connect
set rerouted [destroy_changed $before]
reroute
report_line "nets whose pins changed, rerouted: $rerouted"

# ANTENNAS
# The same rounds and margin as release 1.2's ECO stage: every gate pin above 80% of its limit gets a diode.
source [file join $::env(FLOW_DIR) antenna_rounds.tcl]
report_line "nets above 80% of an antenna limit after the antenna rounds: [antenna_rounds]"
set antenna_nets [check_antennas]
report_line "antenna nets at the end: $antenna_nets"
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break an antenna rule"
}

# ROUTING MARKERS
set marker_file $::env(REPORTS_DIR)/eco_llr_range_drc.rpt
drt::check_drc -output_file $marker_file
set channel [open $marker_file]
set markers [string trim [read $channel]]
close $channel
report_line "routing markers: [regexp -all -line {^\s*violation type} $markers]"
if {$markers ne ""} {
  error "ECO: the router leaves markers (in $marker_file)"
}

# FILL
source [file join $::env(ECO_SCRIPT_DIR) fill.tcl]
restore_fillers $fillers $start_cells
global_connect
check_placement -verbose

# FROZEN FIGURES
set moved {}
set removed {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell} {
    lappend moved $name
  }
}
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $start_cells [$inst getName]] ? [continue] : [$inst getName]}
}]
report_line "start cells removed: [llength $removed]: [join [lsort $removed] { }]"
report_line "start cells moved or changed: [llength $moved]: [join [lsort $moved] { }]"
report_line "cells added: [llength $new_cells]: [join [lsort $new_cells] { }]"

close $report_file
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
