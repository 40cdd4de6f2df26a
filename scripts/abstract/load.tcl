# DESIGN AND PARASITICS
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's SDC is read after the SPEF, because its port budgets count from the mean register clock arrival, which
# needs propagated clocks and final parasitics.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
