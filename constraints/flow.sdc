# The flow copies this file into its results folder, so func.sdc is found from the project folder.
source [file join $::env(PROJECT_DIR) constraints func.sdc]

# SCAN ENABLE
# The flow times func mode with scan_en free, so that repair buffers the scan enable net and fixes hold on the
# shift paths from each flop to the next one's scan input. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 5.7 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 1.0 [get_ports scan_en]
