# Decoupling cells in the whitespace of the legal placement, ahead of detailed routing
source [file join $::env(FLOW_DIR) rules padded_masters.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set decap_8 [$db findMaster sg13g2_decap_8]
set decap_4 [$db findMaster sg13g2_decap_4]
if {$decap_8 eq "NULL" || $decap_4 eq "NULL"} {
  utl::error FLW 1030 "sg13g2_decap_8 or sg13g2_decap_4 not found in the loaded LEF"
}

# The decaps are placed LOCKED: remove_fillers takes every CORE SPACER that is not, and the ECO and the trunk
# passes run it (flow/route/fill.tcl) and refill with FILL_CELLS alone.
set existing 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr existing
  }
}
if {$existing} {
  utl::error FLW 1031 "$existing decap cells already in the block"
}

# Room left free for the ECO, about half the whitespace. Each cell, macro and blockage keeps 10 sites free on
# both sides beyond any padding, room for a hold delay cell (sg13g2_dlygate4sd3_1, 9 sites) beside a flop or for
# a resize in place. A run of decaps stops after six for 13 sites (an sg13g2_buf_8), so that repair also finds a
# place along a long wire through the open areas.
set cell_margin 10
set run_length 6
set run_gap 13

# what a decap may not overlap, by row: cells with their padding and margin, macros and hard blockages with the
# margin; and the bare outlines, for the whitespace
set padded [dict create]
foreach name [padded_masters] {
  dict set padded $name 1
}
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set margin [expr {$cell_margin * $site_width}]
set taken [dict create]
set outlines [dict create]
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 1032 "[$inst getName] is not placed"
  }
  set keep $margin
  if {[dict exists $padded [$master getName]]} {
    incr keep $site_width
  }
  dict lappend taken [$box yMin] [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
  dict lappend outlines [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row $rows {
  set y [[$row getBBox] yMin]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      dict lappend outlines $y [list $x0 $x1]
    }
  }
}

# free runs of a row between the intervals, as site ranges
proc free_runs {row intervals site_width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set sites [expr {([$box xMax] - $origin) / $site_width}]
  set runs {}
  set start 0
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    set end [expr {min($sites, max(0, $x0 - $origin) / $site_width)}]
    if {$end > $start} {
      lappend runs [list $start $end]
    }
    set start [expr {max($start, ($x1 - $origin + $site_width - 1) / $site_width)}]
  }
  if {$sites > $start} {
    lappend runs [list $start $sites]
  }
  return $runs
}

# decaps from the left end of each free run, on the row's sites
proc add_decap {block master row site} {
  set box [$row getBBox]
  set inst [odb::dbInst_create $block $master "decap_[incr ::decap_count]" 1]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $site * [[$row getSite] getWidth]}] [$box yMin]
  $inst setPlacementStatus LOCKED
}
set width_8 [expr {[$decap_8 getWidth] / $site_width}]
set width_4 [expr {[$decap_4 getWidth] / $site_width}]
set ::decap_count 0
set count_8 0
set count_4 0
set whitespace 0
foreach row $rows {
  set y [[$row getBBox] yMin]
  foreach run [free_runs $row [expr {[dict exists $outlines $y] ? [dict get $outlines $y] : {}}] $site_width] {
    incr whitespace [expr {[lindex $run 1] - [lindex $run 0]}]
  }
  foreach run [free_runs $row [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] $site_width] {
    lassign $run start end
    while {$end - $start >= $width_4} {
      set placed 0
      while {$end - $start >= $width_8 && $placed < $run_length} {
        add_decap $block $decap_8 $row $start
        incr start $width_8
        incr count_8
        incr placed
      }
      if {$placed < $run_length} {
        if {$end - $start >= $width_4} {
          add_decap $block $decap_4 $row $start
          incr count_4
        }
        break
      }
      incr start $run_gap
    }
  }
}
global_connect

set dbu [$block getDbUnitsPerMicron]
set site_area [expr {$site_width * double($row_height) / $dbu / $dbu / 1e6}]
set used [expr {$count_8 * $width_8 + $count_4 * $width_4}]
utl::info FLW 1033 [format "decaps: %d sg13g2_decap_8 and %d sg13g2_decap_4 in %.4f mm2 of %.4f mm2 whitespace, %.1f%% of it left free" \
  $count_8 $count_4 [expr {$used * $site_area}] [expr {$whitespace * $site_area}] \
  [expr {100.0 * ($whitespace - $used) / $whitespace}]]
