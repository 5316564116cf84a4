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
  utl::info FLW 1042 "[drop_decaps_by_padded $block] decap cells within a site of a padded cell removed"
}

# The legalizer keeps no site free between a moved decap and a LOCKED padded cell (eco-4: 83 rule b exceptions
# after the ECO, each a decap against an unchanged flop). Such a decap goes; a decap is only decoupling.
proc drop_decaps_by_padded {block} {
  source [file join $::env(FLOW_DIR) rules padded_masters.tcl]
  set padded [dict create]
  foreach name [padded_masters] {
    dict set padded $name 1
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [dict exists $padded [$master getName]] \
      [string match sg13g2_decap_* [$master getName]]]
  }
  set doomed [dict create]
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      if {!([lindex $left 3] || [lindex $right 3]) || [lindex $right 0] - [lindex $left 1] >= $site} {
        continue
      }
      foreach cell [list $left $right] {
        if {[lindex $cell 4]} {
          dict set doomed [lindex $cell 2] 1
        }
      }
    }
  }
  foreach inst [dict keys $doomed] {
    odb::dbInst_destroy $inst
  }
  return [dict size $doomed]
}
