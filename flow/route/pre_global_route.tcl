# Global-route capacity, the clock layer rule, then legal places for the buffers that the rule may add
source [file join $::env(FLOW_DIR) route capacity.tcl]
source [file join $::env(FLOW_DIR) route sram_antennas.tcl]
source [file join $::env(FLOW_DIR) rules clock_layers.tcl]
source [file join $::env(FLOW_DIR) rules padding.tcl]
detailed_placement
check_placement -verbose
global_connect
