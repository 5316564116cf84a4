# Capture flops of the pixel memories at their memory's pin edge, fixed before global placement.
# A pixel memory's read takes about 6.8 ns of the 8.33 ns period at the slow corner, so the wire from A_DOUT
# to its flop has no room for buffers. Left to the placer, the flops go west with their loads, up to 1 mm
# from the pins. Each flop is found as the one load of its A_DOUT net, and each memory's flops fill the rows
# above its keep-out in pin order, spread over the rows that they need.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {![llength $rows]} {
  utl::error FLW 940 "no placement rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
# one site of padding on each side of a flop, so two between neighbours
set gap [expr {2 * $site_width}]

# occupied boxes: placement blockages and every fixed instance
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free {taken x0 y0 x1 y1} {
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![regexp {g_pixel\\?\[(\d+)\\?\]\.u_pixel_ram/} [$macro getName] -> index]} {
    continue
  }
  set mbox [$macro getBBox]
  set flops {}
  set total 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[\d+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 942 "[$macro getName] [[$iterm getMTerm] getName] is unconnected"
    }
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      utl::error FLW 943 "net [$net getName] does not drive one flop D pin alone"
    }
    set flop [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    if {[$mbox yMax] - [$pin_box yMax] > $row_height} {
      utl::error FLW 941 "[$macro getName] [[$iterm getMTerm] getName] is not on the north edge"
    }
    set width [[$flop getMaster] getWidth]
    lappend flops [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}] $flop $width]
    incr total [expr {$width + $gap}]
  }
  if {[llength $flops] != 64} {
    utl::error FLW 944 "[$macro getName] has [llength $flops] A_DOUT flops, 64 expected"
  }
  set flops [lsort -integer -index 0 $flops]
  set span [expr {[$mbox xMax] - [$mbox xMin]}]
  set row_count [expr {int(ceil($total / (0.7 * $span)))}]

  # the free rows nearest above the macro, one per row of flops
  set targets {}
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < [$mbox yMax] || [llength $targets] == $row_count} {
      continue
    }
    if {[free $taken [$mbox xMin] [$rbox yMin] [$mbox xMax] [$rbox yMax]]} {
      lappend targets $row
    }
  }
  if {[llength $targets] != $row_count} {
    utl::error FLW 945 "no $row_count free rows above [$macro getName]"
  }

  # flop i to row i mod n, each row packed from its west end in pin order
  for {set r 0} {$r < $row_count} {incr r} {
    set row [lindex $targets $r]
    set rbox [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set next [$rbox xMin]
    for {set i $r} {$i < [llength $flops]} {incr i $row_count} {
      lassign [lindex $flops $i] want flop width
      set x [expr {max($want, $next)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > [$rbox xMax]} {
        utl::error FLW 946 "row at y [expr {[$rbox yMin] / double($dbu)}] overflows with [$flop getName]"
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$rbox yMin]
      $flop setPlacementStatus FIRM
      set next [expr {$x + $width + $gap}]
      incr placed
    }
  }
  utl::info FLW 947 [format "%s: 64 capture flops in %d rows from y %.2f um" [$macro getName] $row_count \
    [expr {[[[lindex $targets 0] getBBox] yMin] / double($dbu)}]]
}
if {$placed != 128} {
  utl::error FLW 948 "$placed capture flops placed, 128 expected"
}
