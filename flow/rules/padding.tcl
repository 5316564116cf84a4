# One site of padding on each side of every flip-flop and every cell of five or more signal pins, set again
# before each legalization since the placer keeps it only for the session.
source [file join $::env(FLOW_DIR) rules padded_masters.tcl]
set padded [padded_masters]
if {![llength $padded]} {
  utl::error FLW 920 "no padded masters found in the loaded LEF"
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 921 "placement padding of one site on [llength $padded] masters"
