# Global route for this block, run in place of the flow's step (make route-global): repair on the global routes
# with one incremental reroute, and antennas left to the round after detailed routing.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# 30 congestion iterations where GLOBAL_ROUTE_ARGS, which the congestion picture keeps, has 15. With the
# capture flops fixed at the pixel memories, the first pass still had 2 gcells over at the west edge of lane
# 0's band after 15 (147, 16 and 3 in the reports at 5, 10 and 15), where release 1.0 was clear after 12.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max
report_tns

# Repair on the global routes
# The repairs run before the incremental mode starts: inside it, repair_design stopped at about 4,000 of
# 102,000 nets for over 5 minutes. One incremental reroute then takes the legalization and every changed net.
repair_design_helper
repair_timing_helper
global_route -start_incremental
source [file join $::env(FLOW_DIR) rules padding.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Antennas are repaired after detailed routing only. Here the repair's incremental reroute ran over 20 minutes
# on its first round, while global routing still left overflow.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
