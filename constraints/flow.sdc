# The flow copies this file into its results folder, so func.sdc is found from the project folder.
source [file join $::env(PROJECT_DIR) constraints func.sdc]

# SCAN ENABLE
# The flow times func mode with scan_en free, so that repair buffers the scan enable net and fixes hold on the
# shift paths from each flop to the next one's scan input. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 5.7 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 1.0 [get_ports scan_en]
# Its own paths, from the port to the scan enable pins, are not timed: sign-off holds scan_en constant in both modes,
# and with them timed the repair chases misses on those pins alone.
set_false_path -from [get_ports scan_en]

# SLEW FOR REPAIR
# The flow repairs every net to 1.0 ns of slew, against the slow corner's Liberty limit of 2.5 ns that sign-off
# holds, because nets left at 1.7 to 2.2 ns set the worst setup paths and grow past the Liberty limit once routed.
# Sign-off does not read this file.
set_max_transition 1.0 [current_design]
