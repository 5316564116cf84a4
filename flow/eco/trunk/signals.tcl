# Signal nets of the trunk pass's markers routed again on Metal2-Metal5 around the held trunk

set here [file dirname [file normalize [info script]]]
read_db $::env(START_ODB)
source [file join $here wires.tcl]
source [file join $here .. .. rules trunk_nets.tcl]
set block [ord::get_db_block]
set trunk [trunk_nets $block]
set trunk_ids [dict create]
foreach net $trunk {
  dict set trunk_ids [$net getId] 1
}

# every trunk net must start with a FIXED path
set loose 0
foreach net $trunk {
  set operations [wire_operations [$net getWire]]
  if {[lindex $operations 0 0] ne "path" || [lindex $operations 0 2] ne "FIXED"} {
    incr loose
  }
}
if {$loose} {
  utl::error FLW 1014 "$loose trunk nets are not held"
}

set signal [dict create]
set markers [report_markers $block $::env(MARKERS)]
foreach marker $markers {
  foreach net [lindex $marker 0] {
    if {![dict exists $trunk_ids [$net getId]] && [$net getWire] ne "NULL"} {
      dict set signal [$net getId] $net
    }
  }
}
dict for {id net} $signal {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 1015 "[llength $markers] markers, [dict size $signal] signal nets in them unrouted"

set_routing_layers -signal Metal2-Metal5
set start [clock seconds]
detailed_route -droute_end_iter $::env(ITERATIONS) -verbose 1 -output_drc $::env(DRC_REPORT)
utl::info FLW 1016 "signal pass took [expr {[clock seconds] - $start}] s"
check_trunk_routed $trunk
write_db $::env(END_ODB)
