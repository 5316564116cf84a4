# The trunk passes' last database: drivers on tied inputs resized, antennas repaired as in the ECO, then fill;
# strip.py then takes the trunk's front via copies off
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_ODB) 6_1_fill.sdc
set block [ord::get_db_block]
source [file join $::env(FLOW_DIR) eco antennas.tcl]
source [file join $::env(FLOW_DIR) rules padding.tcl]
source [file join $::env(FLOW_DIR) route fill.tcl]
set_thread_count $::env(NUM_CORES)

if {![grt::have_routes]} {
  utl::error FLW 1023 "no global routes stored in $::env(TRUNK_ODB)"
}
remove_fill $block
set route_args [route_arguments [file join $::env(REPORTS_DIR) 6_trunk_finish_drc.rpt]]

# Tied drivers
# lane_index is a port of every lane, so each lane keeps its sample slice mux, whose select inverters sit on tied
# inputs and drive up to 64 pins. An inv_1 there gave 2.6 ns of slew at the slow corner (limit 2.507), and
# repair_design leaves such nets alone. Each inverter or buffer on a tied input that drives 16 pins or more
# gets the size-8 cell.
set tied {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(inv|buf)_(\d+)$} [[$inst getMaster] getName] -> kind size] || $size >= 8} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] < 17} {
    continue
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend tied $inst $kind $input $output
    }
  }
}

# APB clock leaves
# The APB registers sit in two groups about 420 um apart, and the tree builder gave some leaf buffers sinks in
# both (409 ps of clock slew at the typical corner, limit 150). A sink over 100 um from its leaf buffer moves
# to the nearest leaf buffer of apb_clk that has fewer than 8 sinks.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}
}
set leaves [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] clknet_*__leaf_apb_clk]
if {![llength $leaves]} {
  utl::error FLW 1049 "no leaf net of apb_clk found"
}
set leaves [lmap name $leaves {$block findNet $name}]
set sinks [dict create]
foreach net $leaves {
  dict set sinks [$net getId] [expr {[llength [$net getITerms]] - 1}]
}
set limit [expr {100 * [$block getDbUnitsPerMicron]}]
set moved {}
foreach net $leaves {
  set driver [leaf_driver $net]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [distance $iterm $driver] <= $limit} {
      continue
    }
    set best NULL
    set best_distance [distance $iterm $driver]
    foreach other $leaves {
      set other_distance [distance $iterm [leaf_driver $other]]
      if {[dict get $sinks [$other getId]] < 8 && $other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best ne "NULL"} {
      lappend moved $iterm $net $best
      dict incr sinks [$net getId] -1
      dict incr sinks [$best getId]
    }
  }
}

if {[llength $tied] || [llength $moved]} {
  global_route -start_incremental
  set rerouted {}
  foreach {inst kind input output} $tied {
    set from [[$inst getMaster] getName]
    if {![$inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]]} {
      utl::error FLW 1046 "[$inst getName] could not take sg13g2_${kind}_8"
    }
    utl::info FLW 1047 "[$inst getName] $from to sg13g2_${kind}_8, [expr {[llength [$output getITerms]] - 1}] pins"
    lappend rerouted $input $output
  }
  foreach {iterm from to} $moved {
    $iterm disconnect
    $iterm connect $to
    utl::info FLW 1050 "[[$iterm getInst] getName] from [$from getName] to [$to getName]"
    lappend rerouted $from $to
  }
  if {[llength $tied]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $tied} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    legalize_among_decaps $block
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }
  global_route -end_incremental
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_detailed $block $route_args
}
utl::info FLW 1048 "[expr {[llength $tied] / 4}] drivers on tied inputs resized, [expr {[llength $moved] / 3}] APB clock sinks moved"

set before [check_antennas]
utl::info FLW 1024 "$before nets over the antenna ratio after the trunk passes"
if {$before} {
  repair_routed_antennas $block $route_args 6_trunk trunk
}
if {![design_is_routed]} {
  utl::error FLW 1025 "nets left unrouted after the trunk passes"
}

# Fill may abut the padded cells, as in the flow's own fill stage, which runs without the padding. The decaps
# stay where they are, and fill takes the rest.
set_placement_padding -masters [padded_masters] -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db [file join $::env(RESULTS_DIR) 6_trunk_filled.odb]
