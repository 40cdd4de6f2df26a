# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now, so the constraints are
# read again with the tree built. ORFS has unset SDC_FILE by this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
