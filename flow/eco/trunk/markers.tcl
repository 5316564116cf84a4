# Pass 2: the trunk as routed, the signal nets of pass 1's markers routed again on Metal2-Metal5
read_db $::env(START_ODB)
set here [file dirname [file normalize [info script]]]
source [file join $here wires.tcl]
source [file join $here .. .. rules trunk_nets.tcl]
set block [ord::get_db_block]
set trunk_ids [dict create]
foreach net [trunk_nets $block] {
  dict set trunk_ids [$net getId] 1
}
set signal 0
foreach marker [report_markers $block $::env(MARKERS)] {
  foreach net [lindex $marker 0] {
    if {![dict exists $trunk_ids [$net getId]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr signal
    }
  }
}
utl::info FLW 1020 "$signal signal nets of the trunk pass's markers unrouted"
set start [clock seconds]
set_routing_layers -signal Metal2-Metal5
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(DRC_REPORT)
utl::info FLW 1021 "signal pass took [expr {[clock seconds] - $start}] s"
write_db $::env(END_ODB)
