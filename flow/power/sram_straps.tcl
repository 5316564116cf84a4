# Metal5 straps over each SRAM, down to its Metal4 supply pins and up to the TopMetal1 straps

source [file join $::env(FLOW_DIR) power vias.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set track [[$tech findLayer Metal5] getPitch]
set group [expr {4 * $track}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set half_strap [um 0.5]
set edge_clearance [um 2.5]

lassign [rule_cut via4Array] via4_size via4_pitch
lassign [rule_cut viagen56] top_size top_pitch
set pin_via [make_via sram_via4 via4Array Metal4 Via4 Metal5 5 $via4_size $via4_pitch {0.05 0.05} {0.05 0.05} 2]
set top_via [make_via sram_via5 viagen56 Metal5 TopVia1 TopMetal1 2 $top_size $top_pitch {0.1 0.1} {0.42 0.42}]

# TopMetal1 straps of each net
set top_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend top_straps $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

set straps 0
set pin_vias 0
set top_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]

  # Metal4 supply pins in block coordinates, by net
  set pins [dict create VDD {} VSS {}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 937 "[$inst getName] is placed $orient; SRAMs stay in R0 or MX"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $metal4} {
          continue
        }
        set x0 [expr {[$box xMin] + [$geometry xMin]}]
        set x1 [expr {[$box xMin] + [$geometry xMax]}]
        if {$orient eq "R0"} {
          set y0 [expr {[$box yMin] + [$geometry yMin]}]
          set y1 [expr {[$box yMin] + [$geometry yMax]}]
        } else {
          set y0 [expr {[$box yMax] - [$geometry yMax]}]
          set y1 [expr {[$box yMax] - [$geometry yMin]}]
        }
        dict lappend pins [$net getName] [list $x0 $x1 $y0 $y1]
      }
    }
  }
  if {![llength [dict get $pins VDD]] || ![llength [dict get $pins VSS]]} {
    utl::error FLW 935 "[$inst getName] has no Metal4 supply pins on VDD and VSS"
  }

  # 1.00-um straps on every third free-group middle from the bottom edge, nets alternating; 1.00 um is the
  # widest strap that keeps the wide-wire spacing of 0.24 um to the reserved tracks on both sides
  set first [expr {$core_y0 + 2 * $track + int(ceil(double([$box yMin] + $edge_clearance - $core_y0 - 2 * $track) / $group)) * $group}]
  set net_index 0
  for {set y $first} {$y + $edge_clearance <= [$box yMax]} {incr y [expr {3 * $group}]} {
    set net_name [lindex {VDD VSS} $net_index]
    set net_index [expr {1 - $net_index}]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$y - $half_strap}] [$box xMax] [expr {$y + $half_strap}] STRIPE
    incr straps
    foreach pin [dict get $pins $net_name] {
      lassign $pin x0 x1 y0 y1
      if {$y - $half_strap >= $y0 && $y + $half_strap <= $y1} {
        odb::dbSBox_create $swire $pin_via [expr {($x0 + $x1) / 2}] $y STRIPE
        incr pin_vias
      }
    }
    foreach strap [dict get $top_straps $net_name] {
      lassign $strap x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$x - [um 1.1] >= [$box xMin] && $x + [um 1.1] <= [$box xMax] && $y >= $y0 && $y <= $y1} {
        odb::dbSBox_create $swire $top_via $x $y STRIPE
        incr top_vias
      }
    }
  }
}
utl::info FLW 936 "SRAM straps: $straps on Metal5, $pin_vias vias to the macros' pins, $top_vias to TopMetal1"
