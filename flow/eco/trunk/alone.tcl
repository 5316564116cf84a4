# Pass 1: every trunk net unrouted and routed again alone on Metal4-Metal5, all other wires kept
read_db $::env(START_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. rules trunk_nets.tcl]
set block [ord::get_db_block]
set trunk [trunk_nets $block]
set ids [dict create]
foreach net $trunk {
  dict set ids [$net getId] 1
}
set guided 0
foreach net $trunk {
  if {[llength [$net getGuides]]} {
    incr guided
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$guided != [llength $trunk]} {
  utl::error FLW 1017 "[expr {[llength $trunk] - $guided}] of [llength $trunk] trunk nets have no route guides"
}
utl::info FLW 1018 "[llength $trunk] trunk nets unrouted"
set_routing_layers -signal Metal4-Metal5
set start [clock seconds]
detailed_route -droute_end_iter 2 -verbose 1 -output_drc $::env(DRC_REPORT)
utl::info FLW 1019 "trunk pass took [expr {[clock seconds] - $start}] s"
set_routing_layers -signal Metal2-Metal5
write_db $::env(END_ODB)
