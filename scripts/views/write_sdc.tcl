# INPUTS
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# MODE CONSTRAINTS
# The mode's SDC asks for the mean clock arrival of each domain, which exists only with propagated clocks on the
# routed tree.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# Asking for the arrivals fixes each net's reduced model, so the parasitics are read again before timing.
read_spef $::env(VIEWS_SPEF)

# HAND-OFF SDC
# write_sdc gives no units, so they are fixed here and named in the file's first command.
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
set file [open $::env(VIEWS_OUT)]
set text [read $file]
close $file
set file [open $::env(VIEWS_OUT) w]
puts $file "# Written by scripts/views/write_sdc.tcl from $::env(VIEWS_MODE_SDC) and the final database"
puts $file "set_units -time ns -capacitance pF"
puts -nonewline $file $text
close $file

# REFERENCE SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set report [open $::env(VIEWS_SLACK) w]
puts $report [format "setup %.4f" [sta::time_sta_ui $setup]]
puts $report [format "hold %.4f" [sta::time_sta_ui $hold]]
close $report
puts [format "mode SDC: worst setup %.4f ns, worst hold %.4f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
