# Block vias for the grid's own stacks and straps, built from the kit's via rules

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a block via of rows by columns of cuts, from one of the kit's generate rules
proc make_via {name rule_name bottom cut top columns cut_size cut_pitch bottom_enclosure top_enclosure {rows 1}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rule [$tech findViaGenerateRule $rule_name]
  if {$rule eq "NULL"} {
    utl::error FLW 930 "via rule $rule_name not found in the technology LEF"
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [um $cut_size]
  $params setYCutSize [um $cut_size]
  $params setXCutSpacing [um [expr {$cut_pitch - $cut_size}]]
  $params setYCutSpacing [um [expr {$cut_pitch - $cut_size}]]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure [um [lindex $bottom_enclosure 0]]
  $params setYBottomEnclosure [um [lindex $bottom_enclosure 1]]
  $params setXTopEnclosure [um [lindex $top_enclosure 0]]
  $params setYTopEnclosure [um [lindex $top_enclosure 1]]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

# cut geometry from the kit's generate rules
proc rule_cut {rule_name} {
  set rule [[[ord::get_db] getTech] findViaGenerateRule $rule_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    if {[$layer_rule hasRect]} {
      set rect [$layer_rule getRect]
      lassign [$layer_rule getSpacing] x_pitch y_pitch
      return [list [expr {[$rect dx] / double($dbu)}] [expr {$x_pitch / double($dbu)}]]
    }
  }
  utl::error FLW 931 "via rule $rule_name has no cut"
}

