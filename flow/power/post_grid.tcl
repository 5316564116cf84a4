# After pdngen: jogged rail stacks in place of its straight ones, SRAM straps, then the reserved Metal5 tracks
# and their clearance from the grid
source [file join $::env(FLOW_DIR) power rail_stacks.tcl]
source [file join $::env(FLOW_DIR) power sram_straps.tcl]
source [file join $::env(FLOW_DIR) rules reserved_tracks.tcl]

# every supply shape tied to the pins, before anything is placed on the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
