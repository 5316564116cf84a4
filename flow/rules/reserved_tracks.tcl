# Metal5 tracks 0, 4, 8 and so on from the core origin stay empty for the chip's routes

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitch]
set half_width [expr {[$metal5 getWidth] / 2}]
set reserved_pitch [expr {4 * $pitch}]
set core_y0 [[$block getCoreArea] yMin]

# a blockage of a minimum-width wire on each, across the block, so the router keeps its spacing from them
# first reserved track at or above the die's bottom edge
set first [expr {$core_y0 - ($core_y0 - [$die yMin]) / $reserved_pitch * $reserved_pitch}]
set blockages 0
for {set y $first} {$y + $half_width <= [$die yMax]} {incr y $reserved_pitch} {
  if {$y - $half_width < [$die yMin]} {
    continue
  }
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr blockages
}
utl::info FLW 940 "reserved Metal5 tracks: $blockages blockages at a pitch of [expr {$reserved_pitch / double($dbu)}] um"

# supply shapes on Metal5 must keep the spacing of their width from every reserved track
proc metal5_spacing {width} {
  set tech [[ord::get_db] getTech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$width >= round(0.39 * $dbu) ? round(0.24 * $dbu) : round(0.21 * $dbu)}]
}
set near 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            lappend shapes [list [expr {$via_y + [$via_box yMin]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box yMin] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape y0 y1
        set spacing [metal5_spacing [expr {$y1 - $y0}]]
        set index [expr {($y0 - $half_width - $spacing - $first) / $reserved_pitch}]
        for {set track [expr {$first + $index * $reserved_pitch}]} {$track <= $y1 + $half_width + $spacing} {incr track $reserved_pitch} {
          if {$track + $half_width + $spacing > $y0 && $track - $half_width - $spacing < $y1} {
            incr near
            if {$near <= 5} {
              set microns [lmap value [list $y0 $y1 $track] {expr {$value / double($dbu)}}]
              utl::warn FLW 941 [format "%s Metal5 shape %.3f-%.3f um is within spacing of the reserved track at %.3f um" \
                [$net getName] {*}$microns]
            }
          }
        }
      }
    }
  }
}
if {$near} {
  utl::error FLW 942 "$near supply shapes on Metal5 are within spacing of a reserved track"
}
