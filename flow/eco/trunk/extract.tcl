# Kit extraction of the block after the trunk passes, in place of the ECO's, for the own checks and the views
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_DIR) eco extraction.tcl]

read_kit_extraction [file join $::env(RESULTS_DIR) 6_eco_final.spef]
report_corner_slack "after the trunk passes"
