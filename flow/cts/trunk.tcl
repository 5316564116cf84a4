# Placed trunk and H for clk from the pin to the taps of every band, ahead of the tree builder's leaf clusters

source [file join $::env(FLOW_DIR) rules padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Trunk, spine and arms keep the strongest buffer for their long wires.
set trunk_cell sg13g2_buf_16
# Fans, branches and taps take the smallest of these buffers that drives no more than six times its own input
# capacitance, about 0.2 ns a stage at the slow corner, 0.035 ns over an unloaded buffer.
set ::sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::effort 6.0
set pad_cell $::env(CLOCK_PAD_CELL)
# clock wire of the placement estimate at its worst corner, pF/um
set ::wire_capacitance [expr {[tcl::mathfunc::max {*}[lmap scene [sta::scenes] {
  est::wire_clk_capacitance [sta::find_scene $scene]
}]] * 1e6}]
# A weak buffer stands in for the clock gate ahead of the free registers, so that every path has one
# gate-like stage.
set gate_stand_in sg13g2_buf_1
# Buffer spacing near the optimum for sg13g2_buf_16 on the placement estimate of clock wire
set spacing 800.0
# A group's sinks are cut by band, then halved until each tap region is no wider or taller than this, with
# at most eight regions a group (the fanout limit).
set region_size 600.0
# A gate's region is halved only into halves of at least this many sinks, and a gate of fewer than twice as many
# is not cut by band either, so that a small gate stays one region. The free registers' regions are not held so:
# merged, the western strip's few registers got a deeper tree than their taps' arrivals predicted.
set region_sinks 64

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Capacitance on a buffer at a point driving these pins, its wire taken as a star to each, pF
proc load_of {loads point} {
  lassign $point x y
  set wire 0.0
  set capacitance 0.0
  foreach pin $loads {
    lassign [pin_point $pin] pin_x pin_y
    set wire [expr {$wire + abs($pin_x - $x) + abs($pin_y - $y)}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set capacitance [expr {$capacitance + [pin_capacitance $master [get_property $pin lib_pin_name]]}]
  }
  return [expr {$capacitance + $wire * $::wire_capacitance}]
}

proc pin_capacitance {master port} {
  return [get_property [lindex [get_lib_pins */$master/$port] 0] capacitance]
}

proc sized_cell {load} {
  foreach cell $::sizes {
    if {$load <= $::effort * [pin_capacitance $cell A]} {
      return $cell
    }
  }
  return [lindex $::sizes end]
}

proc box {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_center {pins} {
  lassign [box $pins] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Halves a set of pins at the median of its longer side.
proc halve {pins} {
  lassign [box $pins] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_point $pin] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] \
    [lmap item [lrange $sorted $half end] {lindex $item 0}]]
}

proc span {pins} {
  lassign [box $pins] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

proc path_length {corners} {
  set length 0.0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Points at equal steps along a path of corners, the last one at the end.
proc path_points {corners count} {
  set length [path_length $corners]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set target [expr {$length * $k / double($count)}]
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners [expr {$i - 1}]] x0 y0
      lassign [lindex $corners $i] x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$target <= $step + 1e-6 || $i == [llength $corners] - 1} {
        set fraction [expr {$step > 0 ? min(1.0, $target / $step) : 1.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set target [expr {$target - $step}]
    }
  }
  return $points
}

# True where a path of corners runs over a macro, which blocks Metal4.
proc over_macro {corners} {
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    foreach box $::macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
        return 1
      }
    }
  }
  return 0
}

# The shortest path of corners from a point to a root that keeps off the macros: either L, or across to a
# channel, along it and across again.
proc arm_corners {start root channels} {
  lassign $start x0 y0
  lassign $root x1 y1
  set best {}
  set candidates [list [list $start [list $x1 $y0] $root] [list $start [list $x0 $y1] $root]]
  foreach channel $channels {
    lappend candidates [list $start [list $channel $y0] [list $channel $y1] $root]
  }
  foreach corners $candidates {
    if {![over_macro $corners] && (![llength $best] || [path_length $corners] < [path_length $best])} {
      set best $corners
    }
  }
  if {![llength $best]} {
    set best [lindex $candidates 0]
  }
  return $best
}

# A branch runs from its group's root along an L to its tap, or where the L crosses a macro, through a channel.
# Routed, estimator tap 6's L over a pixel memory and a sums memory took 1,789 um of Metal4 and Metal5 for
# 382 um of height, and its sinks were the block's latest, at 3.167 ns slow (tree-1).
proc branch_corners {root point channels} {
  set corners [list $root [list [lindex $point 0] [lindex $root 1]] $point]
  if {[over_macro $corners]} {
    set corners [lreverse [arm_corners $point $root $channels]]
  }
  return $corners
}

# Inserts a buffer at each point, the last point nearest the loads, and returns the input pin of the first.
# A cell of "sized" sizes each buffer by its load.
proc buffer_chain {loads points name cell} {
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set master [expr {$cell eq "sized" ? [sized_cell [load_of $loads $point]] : $cell}]
    set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location $point \
      -buffer_name "${name}_$index" -net_name "${name}_net_$index"]
    [sta::sta_to_db_inst $buffer] setSourceType NETLIST
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $loads
}

proc band_of {bands west_edge point} {
  lassign $point x y
  if {$x < $west_edge} {
    return west
  }
  set best 0
  set best_distance inf
  for {set i 0} {$i < [llength $bands]} {incr i} {
    lassign [lindex $bands $i] y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# clock port and its sinks
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 980 "clock port clk not found"
}
set pin_box [$clock_port getBBox]
set pin_point [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

set gates {}
set registers {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[string match "sg13g2_*lgcp_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gates $pin
  } else {
    lappend registers $pin
  }
}
if {![llength $gates]} {
  utl::error FLW 981 "no clock gates on clk"
}

# bands: the rows between macro rows, channels excepted, and the western strip left of the macros
set macro_rows {}
set ::macro_boxes {}
set columns {}
set west_edge [microns [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_rows [list [microns [$box yMin]] [microns [$box yMax]]]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend ::macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
  }
}
set bands {}
set y [microns [$core yMin]]
foreach row [lsort -real -index 0 $macro_rows] {
  lassign $row row_y0 row_y1
  if {$row_y0 - $y > 100.0} {
    lappend bands [list $y $row_y0]
  }
  set y [expr {max($y, $row_y1)}]
}
if {[microns [$core yMax]] - $y > 100.0} {
  lappend bands [list $y [microns [$core yMax]]]
}

# The spine runs up the gap between macro columns nearest the core's middle. Macros block Metal4, so the H
# crosses the macro rows only there.
set columns [lsort -unique -real -index 0 $columns]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set spine_x $middle_x
set best_distance inf
for {set i 1} {$i < [llength $columns]} {incr i} {
  set gap_x0 [lindex $columns [expr {$i - 1}] 1]
  set gap_x1 [lindex $columns $i 0]
  set gap_x [expr {($gap_x0 + $gap_x1) / 2}]
  if {$gap_x1 > $gap_x0 && abs($gap_x - $middle_x) < $best_distance} {
    set spine_x $gap_x
    set best_distance [expr {abs($gap_x - $middle_x)}]
  }
}
set center [list $spine_x [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]

# Arms cross the macro rows only in a channel: west of the columns, between them or east of them.
set channels [list [expr {$west_edge - 30.0}] $spine_x \
  [expr {([lindex $columns end 1] + [microns [$core xMax]]) / 2}]]

# groups: the sinks behind each clock gate, named by the gate's wrapper instance, and the free registers of each
# band, each cut into tap regions
set groups {}
foreach gate $gates {
  set cell [get_cells -of_objects $gate]
  set wrapper [file dirname [get_full_name $cell]]
  set name [regsub -all {[^A-Za-z0-9]+} $wrapper "_"]
  set gated_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set sinks [get_pins -of_objects $gated_net -filter "direction == input"]
  lappend groups [dict create name $name wrapper $wrapper gate $gate sinks $sinks]
}
set free [dict create]
foreach pin $registers {
  dict lappend free [band_of $bands $west_edge [pin_point $pin]] $pin
}
foreach band [lsort [dict keys $free]] {
  set name [expr {$band eq "west" ? "west" : "band$band"}]
  lappend groups [dict create name $name sinks [dict get $free $band]]
}
set names [lmap group $groups {dict get $group name}]
if {[llength [lsort -unique $names]] != [llength $names]} {
  utl::error FLW 965 "clock groups of equal names: [lsort $names]"
}

set single {}
set tapped {}
foreach group $groups {
  set least [expr {[dict exists $group gate] ? $region_sinks : 1}]
  set parts [dict create]
  if {[llength [dict get $group sinks]] >= 2 * $least} {
    foreach pin [dict get $group sinks] {
      dict lappend parts [band_of $bands $west_edge [pin_point $pin]] $pin
    }
  } else {
    dict set parts all [dict get $group sinks]
  }
  set regions [dict values $parts]
  while {[llength $regions] < 8} {
    set spans [lmap region $regions {expr {[llength $region] >= 2 * $least ? [span $region] : 0.0}}]
    set widest [lsearch -exact $spans [tcl::mathfunc::max {*}$spans]]
    if {[lindex $spans $widest] <= $region_size} {
      break
    }
    set regions [lreplace $regions $widest $widest {*}[halve [lindex $regions $widest]]]
  }
  dict set group root [box_center [dict get $group sinks]]
  dict set group regions $regions
  if {[dict exists $group gate] && [llength $regions] == 1} {
    lappend single $group
  } else {
    dict set group kind taps
    lappend tapped $group
  }
}

# A gate whose sinks make one tap region is its own tap, and the tree builder works on its gated net, so a
# small gate gets no chain of its own. Such gates in one band within a region's size of each other share a
# fan, up to eight.
set clusters {}
while {[llength $single]} {
  set single [lassign $single seed]
  set members [list $seed]
  lassign [dict get $seed root] seed_x seed_y
  set seed_band [band_of $bands $west_edge [dict get $seed root]]
  set nearest [lsort -real -index 0 [lmap group $single {
    lassign [dict get $group root] x y
    list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $group
  }]]
  set single {}
  foreach entry $nearest {
    set group [lindex $entry 1]
    set roots [lmap member [concat $members [list $group]] {dict get $member root}]
    set xs [lmap root $roots {lindex $root 0}]
    set ys [lmap root $roots {lindex $root 1}]
    if {[llength $members] < 8 && [band_of $bands $west_edge [dict get $group root]] eq $seed_band
        && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $region_size
        && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $region_size} {
      lappend members $group
    } else {
      lappend single $group
    }
  }
  lappend clusters $members
}
set groups $tapped
set shared_count [dict create]
foreach members $clusters {
  if {[llength $members] == 1} {
    set group [lindex $members 0]
    dict set group kind gate
    lappend groups $group
    continue
  }
  # the shared fan is named after the wrappers' common parent
  set common [file split [dict get [lindex $members 0] wrapper]]
  foreach member [lrange $members 1 end] {
    set parts [file split [dict get $member wrapper]]
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $parts $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  set prefix [regsub -all {[^A-Za-z0-9]+} [join $common /] "_"]
  set prefix [expr {$prefix eq "" ? "gates" : "${prefix}_gates"}]
  dict incr shared_count $prefix
  set name "${prefix}_[expr {[dict get $shared_count $prefix] - 1}]"
  set xs [lmap member $members {lindex [dict get $member root] 0}]
  set ys [lmap member $members {lindex [dict get $member root] 1}]
  set root [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend groups [dict create name $name kind shared members $members root $root \
    sinks [concat {*}[lmap member $members {dict get $member sinks}]]]
}
utl::info FLW 966 [format "clock groups: %d with taps, %d gates as their own taps, %d shared fans" \
  [llength $tapped] [llength [lsearch -all -index 1 [lmap group $groups {list - [dict get $group kind]}] gate]] \
  [llength [lsearch -all -index 1 [lmap group $groups {list - [dict get $group kind]}] shared]]]

# Each group's root holds the clock gate or its stand-in and a fan-out buffer, whose branches reach the taps
# with equal buffer counts. A group hangs where its path from the pin is shortest, on the trunk where it passes
# or on the spine, and its arm crosses macro rows only in a channel. On the spine, the arms of lanes 0 and 1 ran
# 800 um back west and theirs were the latest taps (runs/clock-3.rst).
set center_band [band_of $bands $west_edge $center]
set corners [list $pin_point [list [lindex $pin_point 0] [lindex $center 1]] $center]
set trunk_count [expr {int(ceil([path_length $corners] / $spacing))}]
set trunk_points [concat [list $pin_point] [path_points $corners $trunk_count]]
set trunk_lengths {}
for {set k 0} {$k <= $trunk_count} {incr k} {
  lappend trunk_lengths [expr {[path_length $corners] * $k / double($trunk_count)}]
}
set group_nodes [dict create]
set band_nodes [dict create]
foreach group $groups {
  set root [dict get $group root]
  set branch 0
  if {[dict get $group kind] eq "taps"} {
    foreach region [dict get $group regions] {
      set length [path_length [branch_corners $root [box_center $region] $channels]]
      set branch [expr {max($branch, int(ceil($length / $spacing)))}]
    }
  }
  set band [band_of $bands $west_edge $root]
  set nodes [dict create root $root branch $branch band $band]
  set lengths [lmap point $trunk_points along $trunk_lengths {
    expr {$along + [path_length [arm_corners $point $root $channels]]}
  }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spine_length [expr {[lindex $trunk_lengths end] + abs([lindex $root 1] - [lindex $center 1]) \
    + abs([lindex $root 0] - $spine_x)}]
  if {$band eq "west" || $band eq $center_band || $shortest < $spine_length - 1.0} {
    # Where several points tie, the last: the group then rides the trunk as far as it can.
    set index [llength $lengths]
    while {[incr index -1] > 0 && [lindex $lengths $index] > $shortest + 1.0} {}
    dict set nodes trunk_index $index
  } else {
    dict lappend band_nodes $band $root
  }
  dict set group_nodes [dict get $group name] $nodes
}
foreach band [dict keys $band_nodes] {
  set ys [lmap root [dict get $band_nodes $band] {lindex $root 1}]
  dict set band_nodes $band [list $spine_x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A tap drives only the tree builder's root buffer once the tree is built.
if {[env_var_exists_and_non_empty CTS_ARGS]} {
  set cts_args $::env(CTS_ARGS)
} else {
  set cts_args [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
}
set root_index [lsearch -exact $cts_args -root_buf]
set tree_root [expr {$root_index < 0 ? [lindex $::sizes end] : [lindex $cts_args [expr {$root_index + 1}]]}]
set tap_cell [sized_cell [pin_capacitance $tree_root A]]

# each group from its taps up to the end of its arm
set taps {}
set tap_sinks {}
set tap_groups {}
set tap_names {}
set tap_gates {}
set heads [dict create]
set trunk_loads [dict create]
set band_loads [dict create]
foreach group $groups {
  set name [dict get $group name]
  set nodes [dict get $group_nodes $name]
  set root [dict get $nodes root]
  set branch [dict get $nodes branch]

  switch [dict get $group kind] {
    taps {
      set fan_loads {}
      set index 0
      foreach region [dict get $group regions] {
        set point [box_center $region]
        set tap [buffer_chain $region [list $point] "clock_tap_${name}_$index" $tap_cell]
        lappend taps $tap
        lappend tap_sinks [llength $region]
        lappend tap_groups $name
        lappend tap_names [file tail [[[sta::sta_to_db_pin $tap] getInst] getName]]
        lappend tap_gates 0
        set points [lrange [path_points [branch_corners $root $point $channels] [expr {$branch + 1}]] 0 end-1]
        lappend fan_loads {*}[buffer_chain $tap $points "clock_branch_${name}_$index" sized]
        incr index
      }
      set fan [buffer_chain $fan_loads [list $root] "clock_fan_$name" sized]
      if {[dict exists $group gate]} {
        set head [dict get $group gate]
        [sta::sta_to_db_inst [get_cells -of_objects $head]] setLocation \
          [expr {round([lindex $root 0] * $dbu)}] [expr {round([lindex $root 1] * $dbu)}]
      } else {
        set head [buffer_chain $fan [list $root] "clock_gate_stand_in_$name" $gate_stand_in]
      }
    }
    gate {
      set head [dict get $group gate]
      [sta::sta_to_db_inst [get_cells -of_objects $head]] setLocation \
        [expr {round([lindex $root 0] * $dbu)}] [expr {round([lindex $root 1] * $dbu)}]
      lappend taps $head
      lappend tap_sinks [llength [dict get $group sinks]]
      lappend tap_groups $name
      lappend tap_names "tap_$name"
      lappend tap_gates 1
    }
    shared {
      set gate_pins {}
      foreach member [dict get $group members] {
        set gate [dict get $member gate]
        lassign [dict get $member root] x y
        [sta::sta_to_db_inst [get_cells -of_objects $gate]] setLocation \
          [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lappend gate_pins $gate
        lappend taps $gate
        lappend tap_sinks [llength [dict get $member sinks]]
        lappend tap_groups $name
        lappend tap_names "tap_[dict get $member name]"
        lappend tap_gates 1
      }
      set head [buffer_chain $gate_pins [list $root] "clock_fan_$name" sized]
    }
  }
  dict set heads $name $head

  if {[dict exists $nodes trunk_index]} {
    set start [lindex $trunk_points [dict get $nodes trunk_index]]
    set key [dict get $nodes trunk_index]
  } else {
    set start [dict get $band_nodes [dict get $nodes band]]
    set key [dict get $nodes band]
  }
  set corners [arm_corners $start $root $channels]
  set count [expr {max(1, int(ceil([path_length $corners] / $spacing)))}]
  set arm [buffer_chain $head [path_points $corners $count] "clock_h_$name" $trunk_cell]
  if {[dict exists $nodes trunk_index]} {
    dict lappend trunk_loads $key {*}$arm
  } else {
    dict lappend band_loads $key {*}$arm
  }
}

# spine from the centre to each band node
set center_loads {}
foreach band [dict keys $band_nodes] {
  set node [dict get $band_nodes $band]
  set count [expr {max(1, int(ceil([path_length [list $center $node]] / $spacing)))}]
  lappend center_loads {*}[buffer_chain [dict get $band_loads $band] [path_points [list $center $node] $count] \
    "clock_spine_$band" $trunk_cell]
}

# trunk from the centre back to the pin, picking up the arms on its way
set loads $center_loads
for {set k $trunk_count} {$k >= 0} {incr k -1} {
  if {[dict exists $trunk_loads $k]} {
    lappend loads {*}[dict get $trunk_loads $k]
  }
  set loads [buffer_chain $loads [list [lindex $trunk_points $k]] "clock_trunk_$k" $trunk_cell]
}

detailed_placement

# The taps are brought to one predicted arrival at their sinks by buffers of delay, first ahead of each group
# where all its taps are early, then ahead of single taps. The tree builder adds about one buffer stage below
# a tap for each doubling of its sinks, which the prediction counts from 24 sinks (three clusters) on. Counts
# round down, since a tap that overshoots raises the insertion of all; the later rounds measure the stage
# delay on the buffers already added and close most of the rest.

# Arrivals are predicted with clock wires at Metal4 and Metal5, as the clock rule routes them. At the
# platform's clock wire (2.49 ohm/um) the long arms looked up to 0.37 ns later than routed, and the short ones
# were padded up to them (runs/clock-3.rst).
set_wire_rc -clock -layers {Metal4 Metal5}
set_propagated_clock [all_clocks]

# The first pad goes ahead of the group whose latest tap is earliest, and the taps' shift under it gives the first
# round its stage delay. The resizer's figure for the pad cell into a copy of itself, which ran a third over the
# pads' delay on the placement estimate, only decides whether that group needs a pad at all.
rsz::find_max_wire_length
set stage_delay [expr {[rsz::buffer_wire_delay [lindex [get_lib_cells */$pad_cell] 0] 0.0] * 1e9}]
estimate_parasitics -placement
set arrivals [lmap tap $taps {get_property $tap arrival_max_rise}]
set predicted [lmap arrival $arrivals sinks $tap_sinks {
  expr {$arrival + $stage_delay * log(max($sinks, 24) / 24.0) / log(2)}
}]
set group_latest [dict create]
foreach value $predicted name $tap_groups {
  if {![dict exists $group_latest $name] || $value > [dict get $group_latest $name]} {
    dict set group_latest $name $value
  }
}
set probe [lindex [lsort -real -stride 2 -index 1 $group_latest] 0]
if {[tcl::mathfunc::max {*}$predicted] - [dict get $group_latest $probe] >= $stage_delay} {
  set head [dict get $heads $probe]
  buffer_chain $head [list [pin_point $head]] "clock_pad_${probe}_probe" $pad_cell
  estimate_parasitics -placement
  set steps {}
  foreach tap $taps name $tap_groups before $arrivals {
    if {$name eq $probe} {
      lappend steps [expr {[get_property $tap arrival_max_rise] - $before}]
    }
  }
  set stage_delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
}

# A gate that is its own tap is timed from its clock pin, as a tap buffer is, but takes longer than a tap buffer
# into the tree builder's root. The gates of the groups with taps, which drive only their fans, show how much
# longer, with the pad delay for a tap buffer's.
set gate_delays {}
foreach group $groups {
  if {[dict get $group kind] eq "taps" && [dict exists $group gate]} {
    set gate [dict get $group gate]
    set output [get_pins -of_objects [get_cells -of_objects $gate] -filter "direction == output"]
    lappend gate_delays [expr {[get_property $output arrival_max_rise] - [get_property $gate arrival_max_rise]}]
  }
}
set gate_extra 0.0
if {[llength $gate_delays]} {
  set gate_delay [lindex [lsort -real $gate_delays] [expr {[llength $gate_delays] / 2}]]
  set gate_extra [expr {max(0.0, $gate_delay - $stage_delay)}]
}
utl::info FLW 967 [format "gates that are their own taps timed %.3f ns over a tap buffer" $gate_extra]
set before {}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [lmap tap $taps {get_property $tap arrival_max_rise}]
  if {[llength $before]} {
    set steps {}
    foreach arrival $arrivals previous $before extra $added {
      if {$extra > 0} {
        lappend steps [expr {($arrival - $previous) / $extra}]
      }
    }
    if {[llength $steps]} {
      set stage_delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
  }
  set predicted [lmap arrival $arrivals sinks $tap_sinks gate $tap_gates {
    expr {$arrival + $gate * $gate_extra + $stage_delay * log(max($sinks, 24) / 24.0) / log(2)}
  }]
  set latest [tcl::mathfunc::max {*}$predicted]
  set group_pad [dict create]
  foreach value $predicted name $tap_groups {
    set extra [expr {int(floor(($latest - $value) / $stage_delay))}]
    if {![dict exists $group_pad $name] || $extra < [dict get $group_pad $name]} {
      dict set group_pad $name $extra
    }
  }
  if {$round > 0} {
    set group_pad [dict map {name extra} $group_pad {expr {0}}]
  }
  dict for {name extra} $group_pad {
    if {$extra > 0} {
      set head [dict get $heads $name]
      buffer_chain $head [lrepeat $extra [pin_point $head]] "clock_pad_${name}_$round" $pad_cell
    }
  }
  set added {}
  foreach tap $taps value $predicted name $tap_groups tap_name $tap_names {
    set extra [expr {int(floor(($latest - $value) / $stage_delay)) - [dict get $group_pad $name]}]
    if {$extra > 0} {
      buffer_chain $tap [lrepeat $extra [pin_point $tap]] "clock_pad_${tap_name}_$round" $pad_cell
    }
    lappend added [expr {max(0, $extra) + [dict get $group_pad $name]}]
  }
  set before $arrivals
  utl::info FLW 983 [format "predicted tap arrivals %.3f to %.3f ns, padded at %.3f ns a stage" \
    [tcl::mathfunc::min {*}$predicted] $latest $stage_delay]
}
unset_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

detailed_placement
check_placement -verbose

# The tree builder reads its arguments after this script, so the tap nets, gated nets among them, go straight
# into CTS_ARGS.
set tap_nets {}
foreach tap $taps {
  foreach iterm [[[sta::sta_to_db_pin $tap] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tap_nets [[$iterm getNet] getName]
    }
  }
}
# SRAM clock pins join the registers' clusters rather than a shallower tree of their own.
if {"-no_insertion_delay" ni $cts_args} {
  lappend cts_args -no_insertion_delay
}
# The tree builder takes only the nets it is given, so every other clock goes in whole.
set clock_nets $tap_nets
foreach clock [all_clocks] {
  if {[get_full_name $clock] ne "clk"} {
    foreach source [get_property $clock sources] {
      lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
}
lappend cts_args -clk_nets [join $clock_nets " "]
set ::env(CTS_ARGS) $cts_args
set net_file [open [file join $::env(RESULTS_DIR) clock_nets.txt] w]
puts $net_file [join $clock_nets "\n"]
close $net_file
utl::info FLW 982 \
  "clock trunk of [expr {$trunk_count + 1}] buffers, [llength $groups] groups, [llength $taps] taps"
