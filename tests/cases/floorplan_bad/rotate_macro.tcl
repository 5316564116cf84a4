# A scratch copy of the placed block with lane 0's state memory turned to R90, which
# scripts/check_floorplan.py must reject (make check-floorplan-bad)
file mkdir $::env(SCRATCH)
file copy -force $::env(RESULTS_DIR)/2_1_floorplan.odb $::env(SCRATCH)/2_1_floorplan.odb
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[0\\?\]\.u_lane/u_state_ram/} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "[$inst getName] turned to R90"
  }
}
write_db $::env(SCRATCH)/3_place.odb
