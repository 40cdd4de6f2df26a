# ANTENNAS AFTER GLOBAL ROUTING
# Diodes and jumpers against the global routes, with a 30% margin on the ratios, since detailed routing lengthens
# some wires. ORFS's own round (SKIP_ANTENNA_REPAIR = 1) has no margin.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
