# Jogged stacks from the Metal1 rails to the TopMetal1 straps, on alternate rails of each net, staggered
# between neighbouring strap pairs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [$core yMin]
set track [expr {round(0.42 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_pitch [expr {round(75.6 * $dbu)}]

source [file join $::env(FLOW_DIR) power vias.tcl]

lassign [rule_cut via1Array] via1_size via1_pitch
lassign [rule_cut via4Array] via4_size via4_pitch
lassign [rule_cut viagen56] top_size top_pitch
# Each stack feeds 151.2 um of its rail, twice the strap pitch, so it carries about twice the current of a
# stack on every rail. Eighteen cuts keep the density of closing-3's nine-cut stacks, 0.74 of the LEF's
# 0.4 mA per square micron of cut at the workload.
# Via1 to Via3 stay in one row along the rail. Via4 is two rows of nine, so that the Metal5 pad keeps its
# width of 4.23 um.
set rail_cuts 18
set via4_columns 9
set vias [dict create]
dict set vias 1 [make_via rail_via1 via1Array Metal1 Via1 Metal2 $rail_cuts $via1_size $via1_pitch {0.05 0.05} {0.05 0.05}]
dict set vias 2 [make_via rail_via2 via2Array Metal2 Via2 Metal3 $rail_cuts $via1_size $via1_pitch {0.05 0.05} {0.05 0.05}]
dict set vias 3 [make_via rail_via3 via3Array Metal3 Via3 Metal4 $rail_cuts $via1_size $via1_pitch {0.05 0.05} {0.05 0.05}]
dict set vias 4 [make_via rail_via4 via4Array Metal4 Via4 Metal5 $via4_columns $via4_size $via4_pitch {0.05 0.05} {0.05 0.05} 2]
dict set vias top [make_via rail_via5 viagen56 Metal5 TopVia1 TopMetal1 2 $top_size $top_pitch {0.1 0.1} {0.42 0.42}]
set array_width [expr {$rail_cuts * $via1_size + ($rail_cuts - 1) * ($via1_pitch - $via1_size) + 0.1}]
set pad_width [expr {$via4_columns * $via4_size + ($via4_columns - 1) * ($via4_pitch - $via4_size) + 0.1}]
set via4_half_height [expr {($via4_size + $via4_pitch) / 2 + 0.05}]

# pdngen's straight stacks out: every via and every shape between the rails and the straps
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {Metal1 TopMetal1}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 938 "removed $removed shapes of pdngen's straight stacks"

# straps of both nets, numbered in pairs from the west
set strap_x0 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_x0 [$box xMin]
      }
    }
  }
}
set first_pair [tcl::mathfunc::min {*}$strap_x0]

# Rails repeat every 3.78 um, nine Metal5 tracks, so a straight stack would land on or beside a reserved
# track for three rails in four. Each stack rises to Metal4 at the rail, runs on Metal4 (0.84 um at most) to
# the middle track of the nearest free group, and lands there on Metal5 and TopMetal1. A strap pair feeds the
# rails of one parity and its neighbours the others. A rail that its own parity cannot reach, where the row
# runs past the rail's end, takes a stack at every strap that it can. A strap cut short by the macros is tied to
# the grid only through the rails, so every rail that reaches one takes a stack there whatever its parity.
set stacks 0
set fallback_rails 0
set fallback_stacks 0
set bare_rails 0
set piece_stacks 0
set longest_jog 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "Metal1"} {
        lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps] || ![llength $rails]} {
    utl::error FLW 932 "$net_name has [llength $straps] TopMetal1 straps and [llength $rails] rails"
  }
  # strap length by column, since a strap may be drawn in several boxes
  set column_length [dict create]
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
    dict incr column_length $strap_x0 [expr {$strap_y1 - $strap_y0}]
  }
  set full_strap [tcl::mathfunc::max {*}[dict values $column_length]]
  set swire [odb::dbSWire_create $net ROUTED]
  set half [um [expr {$array_width / 2}]]
  foreach rail $rails {
    lassign $rail rail_x0 rail_x1 rail_y0 rail_y1
    set y [expr {($rail_y0 + $rail_y1) / 2}]
    set rail_index [expr {round(double($y - $core_y0) / $row_height) / 2}]

    # places on this rail by parity
    set own {}
    set other {}
    set pieces {}
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
      set x [expr {($strap_x0 + $strap_x1) / 2}]
      if {$x - $half < $rail_x0 || $x + $half > $rail_x1 || $y < $strap_y0 || $y > $strap_y1} {
        continue
      }
      set pair [expr {($strap_x0 - $first_pair) / $strap_pitch}]
      if {[dict get $column_length $strap_x0] < 0.99 * $full_strap} {
        lappend pieces $x
      }
      if {($pair + $rail_index) % 2 == 0} {
        lappend own $x
      } else {
        lappend other $x
      }
    }
    set places $own
    if {![llength $own]} {
      set places $other
      if {[llength $other]} {
        incr fallback_rails
        incr fallback_stacks [llength $other]
      } else {
        incr bare_rails
      }
    }
    foreach x $pieces {
      if {$x ni $places} {
        lappend places $x
        incr piece_stacks
      }
    }

    # nearest free-group middle, track 4n + 2 from the core origin
    set group [expr {round(double($y - $core_y0 - 2 * $track) / (4 * $track))}]
    set target [expr {$core_y0 + (4 * $group + 2) * $track}]
    set jog [expr {abs($target - $y)}]
    foreach x $places {
      set longest_jog [expr {max($longest_jog, $jog)}]
      odb::dbSBox_create $swire [dict get $vias 1] $x $y STRIPE
      odb::dbSBox_create $swire [dict get $vias 2] $x $y STRIPE
      odb::dbSBox_create $swire [dict get $vias 3] $x $y STRIPE
      set bar [expr {$half + [um 0.05]}]
      odb::dbSBox_create $swire [$tech findLayer Metal4] [expr {$x - $bar}] \
        [expr {min($y - [um 0.145], $target - [um $via4_half_height])}] [expr {$x + $bar}] \
        [expr {max($y + [um 0.145], $target + [um $via4_half_height])}] STRIPE
      odb::dbSBox_create $swire [dict get $vias 4] $x $target STRIPE
      set pad [um [expr {$pad_width / 2 + 0.05}]]
      odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$x - $pad}] [expr {$target - [um 0.5]}] \
        [expr {$x + $pad}] [expr {$target + [um 0.5]}] STRIPE
      odb::dbSBox_create $swire [dict get $vias top] $x $target STRIPE
      incr stacks
    }
  }
}
utl::info FLW 933 [format "rail stacks: %d, longest Metal4 jog %.2f um" $stacks [expr {$longest_jog / double($dbu)}]]
utl::info FLW 943 "rails fed at every strap they reach, their parity reaching none: $fallback_rails, with $fallback_stacks stacks; rails with no stack: $bare_rails; stacks added on straps cut short: $piece_stacks"
if {$longest_jog > [um 0.84]} {
  utl::error FLW 934 "a rail stack jogs more than 0.84 um"
}
if {$bare_rails} {
  utl::error FLW 944 "$bare_rails rails reach no strap through a stack"
}
