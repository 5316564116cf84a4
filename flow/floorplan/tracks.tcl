# Routing tracks on the cells' grid from the core origin: across at the site width, up at Metal5's LEF pitch,
# on Metal1 to Metal5. Metal5's horizontal tracks are the block's own grid, given to the chip with one in four
# reserved.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set x_pitch [expr {[$site getWidth] / double($dbu)}]
set y_pitch [expr {[[$tech findLayer Metal5] getPitch] / double($dbu)}]
set x_offset [expr {([$core xMin] % [$site getWidth]) / double($dbu)}]
set y_offset [expr {([$core yMin] % [[$tech findLayer Metal5] getPitch]) / double($dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
