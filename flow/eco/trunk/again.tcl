# Trunk nets with rule a exceptions routed again on Metal4-Metal5, the rest of the trunk and the signal
# wires around them held
set here [file dirname [file normalize [info script]]]
read_db $::env(START_ODB)
source [file join $here wires.tcl]
source [file join $here .. .. rules trunk_nets.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [trunk_nets $block]
set trunk_ids [dict create]
foreach net $trunk {
  dict set trunk_ids [$net getId] 1
}

proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$x2 >= $u1 && $x1 <= $u2 && $y2 >= $v1 && $y1 <= $v2} {
      return 1
    }
  }
  return 0
}

proc pins_box {net} {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x1 $y1 $x2 $y2]
}

# exception runs and markers, 30 um around, and the again nets' pins, 5 um around
set again [dict create]
set regions {}
set file [open $::env(REGIONS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name box
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $trunk_ids [$net getId]]} {
    utl::error FLW 1010 "$name of $::env(REGIONS) is not a trunk net"
  }
  dict set again [$net getId] $net
  lappend regions [grown [lmap value $box {expr {round($value * $dbu)}}] [expr {30 * $dbu}]]
}
close $file
dict for {id net} $again {
  lappend regions [grown [pins_box $net] [expr {5 * $dbu}]]
}
utl::info FLW 1011 "[dict size $again] trunk nets to route again, [llength $regions] regions"

# the rest of the trunk and the signal nets of the regions held
set start [clock seconds]
set held_trunk 0
foreach net $trunk {
  if {![dict exists $again [$net getId]]} {
    hold_wire $net
    incr held_trunk
  }
}
set held {}
set unheld 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_ids [$net getId]] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [pins_box $net]
  if {![llength $box] || ![overlaps [grown $box [expr {2 * $dbu}]] $regions]} {
    continue
  }
  if {[front_via $net FIXED]} {
    lappend held $net
  } else {
    incr unheld
  }
}
utl::info FLW 1012 "held: $held_trunk trunk nets, [llength $held] signal nets ($unheld without a via to hold by), in [expr {[clock seconds] - $start}] s"

dict for {id net} $again {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal Metal4-Metal5
set start [clock seconds]
detailed_route -droute_end_iter $::env(ITERATIONS) -verbose 1 -output_drc $::env(DRC_REPORT)
utl::info FLW 1013 "trunk pass took [expr {[clock seconds] - $start}] s"

# A marker among trunk nets alone outlives the signal pass, which holds the whole trunk, and its router then
# reports nothing (tree-1: a Metal4 short of two clock nets reached sign-off). Such nets are routed again here,
# and the signal pass gets every report's markers.
set reports [list $::env(DRC_REPORT)]
for {set retry 1} {1} {incr retry} {
  set crossed [dict create]
  foreach marker [report_markers $block [lindex $reports end]] {
    set nets [lindex $marker 0]
    set among [llength $nets]
    foreach net $nets {
      if {![dict exists $trunk_ids [$net getId]]} {
        set among 0
      }
    }
    if {$among} {
      foreach net $nets {
        dict set crossed [$net getId] $net
      }
    }
  }
  if {![dict size $crossed]} {
    break
  }
  if {$retry > 2} {
    utl::warn FLW 1044 "[dict size $crossed] trunk nets still in markers among themselves"
    break
  }
  utl::info FLW 1043 "retry $retry: [dict size $crossed] trunk nets with markers among themselves routed again"
  dict for {id net} $crossed {
    dict set again $id $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend reports $::env(DRC_REPORT).retry$retry
  detailed_route -droute_end_iter $::env(ITERATIONS) -verbose 1 -output_drc [lindex $reports end]
}
set merged [open $::env(DRC_REPORT).merged w]
foreach report $reports {
  set file [open $report]
  puts -nonewline $merged [read $file]
  close $file
}
close $merged
file rename -force $::env(DRC_REPORT).merged $::env(DRC_REPORT)
set_routing_layers -signal Metal2-Metal5

# signal nets released, the again nets held with the rest of the trunk
foreach net $held {
  front_via $net ROUTED
}
dict for {id net} $again {
  hold_wire $net
}
check_trunk_routed $trunk
write_db $::env(END_ODB)
