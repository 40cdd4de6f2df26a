# CLOCK PIN SLEW AFTER THE TREE
# Sign-off holds the slew at every register's clock pin to 150 ps at the typical corner. The tree database is held
# to 130 ps with placement-estimate parasitics, which leaves 20 ps for the routed wires, so that a tree that would
# fail is stopped before routing.
set odb_file [expr {[info exists ::env(CLOCK_SLEW_ODB)] ? $::env(CLOCK_SLEW_ODB) : ""}]
set limit 0.130
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list \
  $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_libs/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib]

foreach file [concat [list $odb_file constraints/func.sdc] $liberty_files] {
  if {$file eq "" || ![file exists $file]} {
    puts "CLOCK SLEW FAIL: missing input '$file'"
    exit 1
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PINS
set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  puts "CLOCK SLEW FAIL: no register clock pins"
  exit 1
}
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    puts "CLOCK SLEW FAIL: no slew at [get_full_name $pin]"
    exit 1
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "over %-60s %.1f ps" [lindex $item 0] [expr {[lindex $item 1] * 1000}]]
}
puts [format "CLOCK SLEW %s: %d of %d register clock pins over %.0f ps at the typical corner, worst %.1f ps at %s" \
  [expr {[llength $over] ? "FAIL" : "PASS"}] [llength $over] [llength $pins] [expr {$limit * 1000}] \
  [expr {$worst * 1000}] $worst_pin]
exit [expr {[llength $over] ? 1 : 0}]
