read_db $::env(VIEWS_ODB)

# SUPPLY NETLIST
# Every instance, with VDD and VSS ports and supply connections, for LVS at chip level.
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)

# TIMING NETLIST
# Filler, tap and end-cap cells have no timing view and are left out. Antenna diodes stay: their Liberty pin
# capacitance loads the net, and the SPEF names them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                               ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      lappend physical_only [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "timing netlist: $removed physical-only instances left out ([lsort $physical_only])"
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
