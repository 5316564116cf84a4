# The trunk passes' last database: antennas repaired as in the ECO, then fill; strip.py then takes the
# trunk's front via copies off
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_ODB) 6_1_fill.sdc
set block [ord::get_db_block]
source [file join $::env(FLOW_DIR) eco antennas.tcl]
source [file join $::env(FLOW_DIR) rules padding.tcl]
source [file join $::env(FLOW_DIR) route fill.tcl]
set_thread_count $::env(NUM_CORES)

if {![grt::have_routes]} {
  utl::error FLW 1023 "no global routes stored in $::env(TRUNK_ODB)"
}
remove_fill $block
set before [check_antennas]
utl::info FLW 1024 "$before nets over the antenna ratio after the trunk passes"
if {$before} {
  repair_routed_antennas $block [route_arguments [file join $::env(REPORTS_DIR) 6_trunk_finish_drc.rpt]] \
    6_trunk trunk
}
if {![design_is_routed]} {
  utl::error FLW 1025 "nets left unrouted after the trunk passes"
}

# Fill may abut the padded cells, as in the flow's own fill stage, which runs without the padding. The decaps
# stay where they are, and fill takes the rest.
set_placement_padding -masters [padded_masters] -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db [file join $::env(RESULTS_DIR) 6_trunk_filled.odb]
