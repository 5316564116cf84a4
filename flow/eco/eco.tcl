# Cell-and-metal ECO on the routed block for its last setup, hold, slew and capacitance misses
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_FROM ECO_ODB ECO_ROUND ECO_ANTENNA_ROUNDS} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 989 "$name is not set"
  }
}

# The routed database comes from another variant's results, so RESULTS_DIR points there while it loads.
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_FROM)
load_design $::env(ECO_ODB) [file rootname $::env(ECO_ODB)].sdc
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# each instance as name, master, location and orientation
proc instance_keys {block} {
  set keys [dict create]
  foreach inst [$block getInsts] {
    dict set keys [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $keys
}

# each signal net as its pins with their instances' keys, to find the nets whose pins changed or moved
proc net_keys {block instances} {
  set keys [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $instances $name]]
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}

# clock drivers over the fanout limit: clones of the driver in parallel, each with a share of the loads,
# so the number of stages stays
proc split_clock_fanout {block limit} {
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups < 2} {
      continue
    }
    # strips along the wider side of the loads' box
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set share [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set clone [odb::dbInst_create $block $master "eco_clock_split_$::clock_splits"]
      set clone_net [odb::dbNet_create $block "eco_clock_split_net_$::clock_splits"]
      incr ::clock_splits
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [$input getNet]
      [$clone findITerm X] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach load $share {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  return $clones
}

# the routing layers and capacities of the global route, and the clock layer rule
source $::env(FASTROUTE_TCL)
source [file join $::env(FLOW_DIR) route capacity.tcl]
set_routing_layers -clock Metal4-Metal5

# kit extraction and the slack report by corner
source [file join $::env(FLOW_DIR) eco extraction.tcl]

proc driver_cell {pin} {
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
    -filter "direction==output"]]
}

# Delay of a skew pad at the slow corner, ns: the median over the pads in the block, each from its input to its
# output, and the resizer's figure for the pad cell driving a copy of itself where the block has none.
proc clock_pad_delay {block late_derate} {
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match "clock_pad_*" [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set input [get_pins -quiet "[$inst getName]/A"]
    set output [get_pins -quiet "[$inst getName]/X"]
    if {[llength $input] == 1 && [llength $output] == 1} {
      lappend delays [expr {([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]) \
        / $late_derate}]
    }
  }
  if {[llength $delays]} {
    return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }
  rsz::find_max_wire_length
  return [expr {[rsz::buffer_wire_delay [lindex [get_lib_cells */$::env(CLOCK_PAD_CELL)] 0] 0.0] * 1e9}]
}

# Pad buffers of the clock tree, lowest first, over the latest sinks: once the routed block is extracted, the tree
# that was balanced on estimates runs late. A pad goes only if the sinks below it stay within the skew limit of
# the target. Arrivals here carry the late derate of constraints/flow.sdc.
proc clock_chain_pads {iterm} {
  set pads {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match "clock_pad_*" [lindex [split [$driver getName] /] end]]} {
      lappend pads [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $pads
}
proc trim_clock_pads {block target skew limit} {
  set late_derate 1.05
  set pad_delay [clock_pad_delay $block $late_derate]
  set sinks {}
  set below [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set pads [clock_chain_pads $iterm]
    lappend sinks [list $pin $pads]
    foreach pad $pads {
      dict lappend below $pad $pin
    }
  }
  set removed 0
  set skipped {}
  while {$removed < $limit} {
    set latest -1e9
    set latest_pads {}
    foreach sink $sinks {
      lassign $sink pin pads
      set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pads $pads
        set latest_pin [get_full_name $pin]
      }
    }
    if {$latest <= $target} {
      break
    }
    set chosen ""
    foreach pad $latest_pads {
      if {$pad in $skipped || [$block findInst $pad] eq "NULL"} {
        continue
      }
      # a pad counts as one and a half pad delays
      if {[pad_earliest $pad $below $late_derate] - 1.5 * $pad_delay >= $target - $skew} {
        set chosen $pad
        break
      }
      lappend skipped $pad
    }
    if {$chosen eq ""} {
      utl::warn FLW 985 [format "clock sink %s at %.3f ns has no pad left to remove" $latest_pin $latest]
      break
    }
    remove_clock_pad $block $chosen
    incr removed
    utl::info FLW 984 [format "clock pad %s removed over %s at %.3f ns" $chosen $latest_pin $latest]
  }

  # An SRAM's read path leaves little room after its clock-to-output, so an SRAM with a late output gets its
  # clock earlier, down to 0.25 ns ahead of the register mean (0.3 allowed).
  set total 0.0
  set count 0
  foreach sink $sinks {
    set pin [lindex $sink 0]
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise] / $late_derate}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  foreach sink $sinks {
    lassign $sink pin pads
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pad $pads {
      set worst 1e9
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set worst [expr {min($worst, [get_property $output slack_max])}]
      }
      set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
      if {$worst >= 0 || $removed >= $limit || $arrival - 1.2 * $pad_delay < $mean - 0.25} {
        break
      }
      if {[$block findInst $pad] eq "NULL"
          || [pad_earliest $pad $below $late_derate] - 1.5 * $pad_delay < $target - $skew} {
        continue
      }
      remove_clock_pad $block $pad
      incr removed
      utl::info FLW 984 [format "clock pad %s removed over %s at %.3f ns, output slack %.3f ns" $pad \
        [get_full_name $pin] $arrival $worst]
    }
  }
  return $removed
}

proc pad_earliest {pad below late_derate} {
  set earliest 1e9
  foreach pin [dict get $below $pad] {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise] / $late_derate)}]
  }
  return $earliest
}

# Pads ahead of the taps whose sinks come out early on the routed block. The trunk balances its taps on
# predicted arrivals; routed, the estimator's last taps ran 0.5 to 0.65 ns behind the western and lane taps
# (closing-1: 0.655 ns at the slow corner, each tap's own spread under 0.07 ns). A tap gets a pad at a time
# while its earliest sink is more than the goal ahead of the latest and its latest stays one pad short of it.
proc clock_tap_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    # the trunk's tap buffers, not the tree builder's buffers below them, whose names hold their tap's net, and
    # clock gates, which are their own taps where no tap buffer lies below them
    set name [$driver getName]
    if {[regexp {(^|[^\\]/)clock_tap_[^/]*$} $name] && ![string match "*_net_*" $name]} {
      return $driver
    }
    if {[string match "sg13g2_*lgcp_*" [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}
proc insert_clock_pad {block buffer} {
  set master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
  set input [$buffer findITerm A]
  if {$input eq "NULL"} {
    set input [$buffer findITerm CLK]
  }
  set net [$input getNet]
  set pad [odb::dbInst_create $block $master "clock_pad_eco_$::round\_$::clock_pads_added"]
  set pad_net [odb::dbNet_create $block "clock_pad_eco_net_$::round\_$::clock_pads_added"]
  $pad_net setSigType CLOCK
  $pad setSourceType NETLIST
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $input connect $pad_net
  $pad setLocation {*}[$buffer getLocation]
  $pad setPlacementStatus PLACED
  incr ::clock_pads_added
  return $pad
}
# A pad ahead of a tap also delays every path that the tap's registers launch. In power-1 the second round's
# latest sink (3.347 ns, before the trunk passes) drew four pads ahead of lane 1's products tap, and its adder
# path into the sums registers then missed setup by 0.112 ns in every later round. A tap gets a pad only while
# the setup slack of its registers' outputs keeps the repair's margin over the pad's delay.
proc pad_early_taps {block goal margin passes} {
  set late_derate 1.05
  set pad_delay [clock_pad_delay $block $late_derate]
  set sinks [all_registers -clock clk -clock_pins]
  set taps [dict create]
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set tap [clock_tap_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$tap ne "NULL"} {
      dict lappend taps [$tap getName] $pin
    }
  }
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set latest -1e9
    foreach pin $sinks {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise] / $late_derate)}]
    }
    set padded {}
    dict for {name pins} $taps {
      set early 1e9
      set late -1e9
      foreach pin $pins {
        set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
      }
      if {$early >= $latest - $goal || $late + $pad_delay > min($latest, $::env(ECO_INSERTION_GOAL))} {
        continue
      }
      set launch 1e9
      foreach pin $pins {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set launch [expr {min($launch, [get_property $output slack_max])}]
        }
      }
      if {$launch < $margin + $pad_delay} {
        utl::info FLW 1039 [format "tap %s not padded: earliest sink %.3f ns, launch slack %.3f ns" \
          $name $early $launch]
        continue
      }
      lappend padded [list $name $early]
    }
    foreach entry $padded {
      lassign $entry name early
      set pad [insert_clock_pad $block [$block findInst $name]]
      utl::info FLW 972 [format "clock pad %s ahead of %s, earliest sink %.3f ns, latest %.3f ns" \
        [$pad getName] $name $early $latest]
    }
    if {![llength $padded]} {
      break
    }
    incr added [llength $padded]
  }
  return $added
}
set ::clock_pads_added 0

# A register that captures an SRAM's read data far from the macro can miss setup after every repair
# (closing-2: a pixel memory's read data at -0.337 ns after round 2's repair, behind 6.8 ns of access time and
# six wire buffers), while the paths that it launches have 2 ns to spare. The leaf buffer of such a register
# gets pads, one at a time, while a register on the leaf is short of the goal, every register on it keeps the
# margin on the setup slack of its outputs, and the leaf stays within the skew goal of the earliest sink or
# under the latest. Hold repair follows, which leaves most endpoints near its 0.1 ns margin at the fast corner,
# so a leaf only needs hold slack left.
proc pad_capture_leaves {block goal margin skew passes} {
  set late_derate 1.05
  set pad_delay [clock_pad_delay $block $late_derate]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock clk -clock_pins] {
      set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set limit [expr {min(max($latest, $earliest + $skew), $::env(ECO_INSERTION_GOAL))}]
    set leaves {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $goal] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set clock [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]
            && [$iterm getInst] ni $leaves} {
          lappend leaves [$iterm getInst]
        }
      }
    }
    set padded 0
    foreach leaf $leaves {
      set launch 1e9
      set hold 1e9
      set arrival -1e9
      foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [get_cells [[$iterm getInst] getName]]
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin direction] eq "output"} {
            set launch [expr {min($launch, [get_property $pin slack_max])}]
          } elseif {[get_property $pin lib_pin_name] in {CLK A_CLK}} {
            set arrival [expr {max($arrival, [get_property $pin arrival_max_rise] / $late_derate)}]
          } else {
            set hold [expr {min($hold, [get_property $pin slack_min])}]
          }
        }
      }
      if {$launch < $margin + $pad_delay || $hold < 0 || $arrival + $pad_delay > $limit} {
        utl::info FLW 975 [format "leaf %s not padded: launch slack %.3f ns, hold slack %.3f ns, clock %.3f ns" \
          [$leaf getName] $launch $hold $arrival]
        continue
      }
      set pad [insert_clock_pad $block $leaf]
      incr padded
      utl::info FLW 974 [format "clock pad %s ahead of leaf %s, launch slack %.3f ns, hold slack %.3f ns" \
        [$pad getName] [$leaf getName] $launch $hold]
    }
    if {!$padded} {
      break
    }
    incr added $padded
  }
  return $added
}

proc remove_clock_pad {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  # The emptied net goes at the end: a net destroyed here stays on the estimator's list of stale nets, and
  # repair then stops with EST-0104.
  odb::dbInst_destroy $inst
}

# routing and antenna repair
source [file join $::env(FLOW_DIR) eco antennas.tcl]
set route_args [route_arguments [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]]
set_thread_count $::env(NUM_CORES)

source [file join $::env(FLOW_DIR) route fill.tcl]
remove_fill $block
if {![grt::have_routes]} {
  utl::error FLW 997 "no global routes stored in $::env(ECO_ODB)"
}
set instances_first [instance_keys $block]
set round $::env(ECO_ROUND)
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 2}]
# The last reroute moves hold slack by about 0.05 ns (closing-1: +0.052 ns after repair, +0.002 ns routed).
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
}
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set attempts 0
set ::clock_splits 0
set_max_fanout 8 [current_design]

# One round a session: parasitics of the routed block, repair, legalization of what changed, and routing again.
# A second round in the session of the first crashed (SIGSEGV) in global_route -end_incremental.
# Parasitics: global routes for the nets that repair changes, and for the rest sign-off's extraction of each
# corner in the first round where given, else the kit's extraction.
set spef [file join $::env(RESULTS_DIR) 6_eco_round$round.spef]
if {$round > 1 || ![env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  read_kit_extraction $spef
  report_corner_slack "round $round, routed"
}
global_route -start_incremental
set instances_before [instance_keys $block]
set nets_before [net_keys $block $instances_before]
if {$round == 1} {
  utl::info FLW 987 "[split_clock_fanout $block 8] clock buffers added beside drivers over the fanout limit"
}
set spef_files [dict create]
foreach corner $::env(CORNERS) {
  dict set spef_files $corner [file rootname $spef]_$corner.spef
  if {$round == 1 && [env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    set given [glob -nocomplain [file join $::env(ECO_SPEF_DIR) ${corner}_*.spef]]
    if {[llength $given] != 1} {
      utl::error FLW 988 "no single SPEF for the $corner corner in $::env(ECO_SPEF_DIR)"
    }
    dict set spef_files $corner [lindex $given 0]
  }
}
# Pads go ahead of the first estimate, on the extracted parasitics alone.
if {$round == 1 && [env_var_exists_and_non_empty ECO_CLOCK_TARGET]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [dict get $spef_files $corner]
  }
  utl::info FLW 983 "[trim_clock_pads $block $::env(ECO_CLOCK_TARGET) 0.6 60] clock pads removed"
}
if {[env_var_exists_and_non_empty ECO_SKEW_GOAL]} {
  if {$round == 1 && ![env_var_exists_and_non_empty ECO_CLOCK_TARGET]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [dict get $spef_files $corner]
    }
  }
  utl::info FLW 973 "[pad_early_taps $block $::env(ECO_SKEW_GOAL) $::env(ECO_CAPTURE_MARGIN) 4] clock pads added ahead of early taps"
}
# A removed pad hands its loads to the driver above it, which can then exceed the limit (signoff-2: a leaf at 9).
if {$round == 1} {
  utl::info FLW 979 "[split_clock_fanout $block 8] clock buffers added beside drivers over the limit after pad removal"
}
# Setup repair can string dozens of rebuffer cells in series on one net and then fail on it (eco-3: 46 in a row
# in a lane's adder, -0.566 ns once routed). Chains of four or more are bypassed and their cells removed, as pads
# are: in the database, ahead of the first estimate, and their emptied nets at the end; remove_buffers stops
# here on GRT-0703 under the incremental global route.
proc rebuffer_chains {block min_length} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match "*rebuffer*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
      && [string match "*rebuffer*" [[lindex $loads 0] getName]]
      && [string match "sg13g2_buf_*" [[[lindex $loads 0] getMaster] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  dict for {head -} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]] && [llength $chain] < 10000} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}
proc bypass_rebuffer_chains {block} {
  set removed 0
  foreach chain [rebuffer_chains $block 4] {
    set insts [lmap name $chain {$block findInst $name}]
    set input [[[lindex $insts 0] findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    # every other pin on the chain's nets, the loads at its end and any diodes, goes to the chain's input
    foreach inst $insts {
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $insts} {
          $iterm disconnect
          $iterm connect $input
        }
      }
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    utl::info FLW 977 "rebuffer chain of [llength $chain] from [lindex $chain 0] bypassed"
    incr removed [llength $chain]
  }
  return $removed
}
if {$round > 1} {
  utl::info FLW 975 "[bypass_rebuffer_chains $block] rebuffer cells in chains removed"
}
# After the first round's route afresh, the global routes of some nets no longer reach all their pins
# (RSZ-0074 in repair), so later rounds estimate the nets that repair changes from placement.
if {$round == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $spef_files $corner]
}
report_corner_slack "round $round, before repair"


# Repair sizes routed nets by their Steiner trees, which understate detoured routes: at no margin, 58 slew and
# capacitance misses on the extracted parasitics survived round 2. Margins in percent, a round each.
set margin [lindex [expr {[env_var_exists_and_non_empty ECO_MARGINS] ? $::env(ECO_MARGINS) : 0}] [expr {$round - 1}]]
if {$margin ne ""} {
  set ::env(SLEW_MARGIN) $margin
  set ::env(CAP_MARGIN) $margin
}
# Routing every net afresh moves setup by up to 0.1 ns either way, so later rounds repair to a setup margin (ns).
set margin [lindex [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGINS] ? $::env(ECO_SETUP_MARGINS) : 0}] \
  [expr {$round - 1}]]
if {$margin ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $margin
}
repair_design_helper
# Long wires get buffers by length as well. A pixel memory's read data ran 0.609 pF behind one buf_16 to its
# capture flop, 1.0 ns of slew and 0.57 ns of setup time, which timing repair could not mend by its moves
# (closing-1, round 2 at -0.200 ns with and without rebuffering).
set long_wire_args {-max_wire_length 1000 -verbose}
append_env_var long_wire_args SLEW_MARGIN -slew_margin 1
append_env_var long_wire_args CAP_MARGIN -cap_margin 1
repair_design {*}$long_wire_args
# The flow leaves rebuffering out of setup repair because it strung chains on the lanes' carry adds. Here it
# comes last, after sizing and cloning have failed: the pixel memories' read data crosses up to 800 um to its
# capture flops (closing-1). The last round goes without it: nothing bypasses a chain after that round's
# repair, and eco-4's fourth round strung 48 rebuffers on lane 1's add that its own report did not see (+0.186 ns
# after repair, -1.380 ns routed).
if {$round < $rounds} {
  set ::env(SETUP_MOVE_SEQUENCE) "$::env(SETUP_MOVE_SEQUENCE),buffer"
}
# No buffer removal here: the installed global router merges the routes of a removed buffer's two nets in its
# incremental mode, and left one in pieces (GRT-0267 at round 2 of the release-1.1 run, a buffer between two
# long-wire buffers of the perfusion unit).
set ::env(SETUP_MOVE_SEQUENCE) [join [lsearch -all -inline -not -exact [split $::env(SETUP_MOVE_SEQUENCE) ,] unbuffer] ,]
repair_timing_helper -setup
if {[env_var_exists_and_non_empty ECO_CAPTURE_MARGIN]} {
  utl::info FLW 976 "[pad_capture_leaves $block 0.1 $::env(ECO_CAPTURE_MARGIN) $::env(ECO_SKEW_GOAL) 8] clock pads added ahead of capture leaves"
}
repair_timing_helper -hold

# Hold repair leaves a few endpoints in each round (RSZ-0064), so each of them gets a delay cell in front of
# it. Only where setup has 0.5 ns to spare, which covers the cell's delay at the slow corner. The endpoints
# are collected first, since the paths found go stale once a cell is inserted.
set hold_pins [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
  -endpoint_path_count 1] {$path_end pin}]
set hold_cells 0
set hold_left {}
foreach pin $hold_pins {
  if {[$pin is_top_level_port] || [get_property $pin slack_max] < 0.5} {
    lappend hold_left [get_full_name $pin]
    continue
  }
  set hold_before [get_property $pin slack_min]
  insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name "eco_hold_$attempts" -net_name "eco_hold_net_$attempts"
  incr attempts
  if {[get_property $pin slack_min] > $hold_before} {
    incr hold_cells
    continue
  }

  # The cell's sharp output slew can raise an SRAM's hold time by more than the cell's delay, so the cell goes
  # again. remove_buffers strips every buffer when given nothing, hence the count of one.
  set delay [driver_cell $pin]
  if {[llength $delay] != 1} {
    utl::error FLW 998 "no single delay cell found ahead of [get_full_name $pin]"
  }
  set delay_name [get_full_name $delay]
  remove_buffers $delay
  if {[llength [driver_cell $pin]] && [get_full_name [driver_cell $pin]] eq $delay_name} {
    utl::error FLW 999 "delay cell $delay_name could not be removed"
  }
  lappend hold_left [get_full_name $pin]
}
utl::info FLW 992 "$hold_cells delay cells ahead of hold endpoints left by repair_timing"
foreach name $hold_left {
  utl::warn FLW 993 "hold endpoint $name left as it is: a port, too little setup slack, or no gain from a delay cell"
}
report_corner_slack "round $round, after repair"

# Unchanged cells stay where they are: only new and resized cells are legalized, and in the first round the
# diodes of the antenna repair, which were placed without the padding.
set instances_after [instance_keys $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
    && ($round > 1 || [[$inst getMaster] getName] ne "sg13g2_antennanp")
    && [dict get $instances_before $name] eq [dict get $instances_after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join $::env(FLOW_DIR) rules padding.tcl]
legalize_among_decaps $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires off every net whose pins changed or moved
set nets_after [net_keys $block [instance_keys $block]]
set rewired 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 994 "round $round: $rewired routed nets changed, their wires removed"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco$round.rpt]

# A new session's router misreads the wires of the database that route-1 wrote: vias at off-grid SRAM and
# port pins go missing (DRT-1010), and an incremental route of the rest started at 843,000 violations, mostly
# shorts and minimum areas. So each round routes every signal net afresh on the global routes; the antenna
# round reroutes incrementally in the same session.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 980 "$unrouted signal nets unrouted for a route afresh"
route_detailed $block $route_args
write_db [file join $::env(RESULTS_DIR) 6_eco_round$round.odb]
file copy -force [file join $::env(ECO_FROM) [file rootname $::env(ECO_ODB)].sdc] \
  [file join $::env(RESULTS_DIR) 6_eco_round$round.sdc]
if {$round < $rounds} {
  exit
}

repair_routed_antennas $block $route_args 6_eco pin
if {![design_is_routed]} {
  utl::error FLW 996 "the ECO left nets unrouted"
}
# cells that this session changed
set instances_after [instance_keys $block]
set changes [open [file join $::env(REPORTS_DIR) 6_eco_cells_round$round.txt] w]
dict for {name key} $instances_after {
  if {![dict exists $instances_first $name]} {
    puts $changes "added $name [lindex $key 0]"
  } elseif {[lindex [dict get $instances_first $name] 0] ne [lindex $key 0]} {
    puts $changes "resized $name [lindex [dict get $instances_first $name] 0] [lindex $key 0]"
  } elseif {[dict get $instances_first $name] ne $key} {
    puts $changes "moved $name"
  }
}
dict for {name key} $instances_first {
  if {![dict exists $instances_after $name]} {
    puts $changes "removed $name [lindex $key 0]"
  }
}
close $changes

# nets emptied by pad removal in this session or an earlier one
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# the trunk passes (flow/eco/trunk) start from it, and their last session fills the rows
write_db [file join $::env(RESULTS_DIR) 6_eco_routed.odb]
file copy -force [file join $::env(ECO_FROM) [file rootname $::env(ECO_ODB)].sdc] \
  [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# Extraction drops the wires' patches (minimum-area fixes), so it comes after the last write.
read_kit_extraction [file join $::env(RESULTS_DIR) 6_eco_final.spef]
report_corner_slack "after the ECO"

# Margin for the trunk passes
# The trunk passes reroute the clock trunk and the signal nets at their markers after this, and nothing repairs
# what they cost (release 1.0: setup +0.065 to +0.063 ns, fast hold +0.071 to +0.065 ns). The last round keeps a
# margin for them rather than a repair after them: a repair needs a round of its own, which routes every signal
# net afresh, the trunk among them, and the trunk passes would be needed again. The ECO stops here when its
# slack falls short of that margin.
if {![env_var_exists_and_non_empty ECO_TRUNK_MARGIN]} {
  utl::error FLW 1036 "ECO_TRUNK_MARGIN is not set"
}
foreach corner $::env(CORNERS) {
  foreach {check path} {setup max hold min} {
    set slack [sta::worst_slack -corner $corner -$path]
    if {$slack < $::env(ECO_TRUNK_MARGIN)} {
      utl::error FLW 1037 [format "%s slack %.3f ns at the %s corner, under the %.3f ns kept for the trunk passes" \
        $check $slack $corner $::env(ECO_TRUNK_MARGIN)]
    }
  }
}
utl::info FLW 1038 "setup and hold slack keep the $::env(ECO_TRUNK_MARGIN) ns margin for the trunk passes"
