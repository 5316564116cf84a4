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
