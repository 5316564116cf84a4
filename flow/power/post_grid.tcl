# After pdngen: jogged rail stacks in place of its straight ones, SRAM straps, then the reserved Metal5 tracks
# and their clearance from the grid
source [file join $::env(FLOW_DIR) power rail_stacks.tcl]
source [file join $::env(FLOW_DIR) power sram_straps.tcl]
source [file join $::env(FLOW_DIR) rules reserved_tracks.tcl]
