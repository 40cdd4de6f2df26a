# PRE_FINAL_REPORT_TCL: supply straps cut around the other supply, then net names made unique.
source [file join $::env(FLOW_DIR) final_supply.tcl]
source [file join $::env(FLOW_DIR) final_names.tcl]
