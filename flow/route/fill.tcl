# Fill off ahead of an ECO's legalization, the decaps kept

# remove_fillers takes every CORE SPACER that is not LOCKED, and the decaps are placed LOCKED before detailed
# routing (decaps.tcl). A decap lost here would not come back, since the refill uses FILL_CELLS alone.
proc remove_fill {block} {
  set decaps 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr decaps
    }
  }
  remove_fillers
  set kept 0
  set fill 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $name]} {
      incr kept
    } elseif {[string match sg13g2_fill_* $name]} {
      incr fill
    }
  }
  if {$kept != $decaps || $fill} {
    utl::error FLW 1034 "remove_fillers left $kept of $decaps decap cells and $fill fill cells"
  }
  utl::info FLW 1035 "fill removed, $kept decap cells kept"
}

# Legalization with the decaps free to move, then locked again. With the decaps locked as well, two resized
# flops of power-1's first ECO round found no room (DPL-0036), since the decaps leave only narrow gaps.
proc legalize_among_decaps {block} {
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      lappend decaps $inst
    }
  }
  set before [lmap inst $decaps {$inst getLocation}]
  detailed_placement
  set moved 0
  foreach inst $decaps location $before {
    $inst setPlacementStatus LOCKED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  utl::info FLW 1036 "$moved of [llength $decaps] decap cells moved in legalization"
}
