# Tree builder fanout
# Where a tree's sinks span a short region, the tree builder leaves its branching points unbuffered and its
# root drives every buffer of the level below: 16 or 32 sg13g2_buf_8 under twenty roots in power-1, lanes 1
# and 3's sums gates among them. The ECO's fanout split then put three clones beside each root, on the gate's
# output, and the sg13g2_slgcp_1 drove 0.104 pF (0.545 ns, eco-4). Such a root gets a level of its own: its
# loads halved along the wider side of their box until each half holds at most eight, a buffer over each half.
set block [ord::get_db_block]
set level_master [[ord::get_db] findMaster sg13g2_buf_8]
set level_splits 0
proc halve_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [halve_loads [lrange $loads 0 [expr {$half - 1}]] $limit] \
    [halve_loads [lrange $loads $half end] $limit]]
}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach group [halve_loads $loads 8] {
    set buffer [odb::dbInst_create $block $level_master "clock_level_split_$level_splits"]
    set level_net [odb::dbNet_create $block "clock_level_split_net_$level_splits"]
    incr level_splits
    $level_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $level_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $level_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 1040 "$level_splits clock buffers added below tree builder buffers over the fanout limit"

# Leaf clusters span up to 190 um of wire behind one sg13g2_buf_2: 151 ps of clock slew at the typical corner
# in eco-4 (limit 150). A leaf whose net spans more than 100 um takes sg13g2_buf_4.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > 100.0} {
    $inst swapMaster $leaf_master
    incr leaves
  }
}
utl::info FLW 1041 "$leaves clock leaf buffers over 100 um of net taken to sg13g2_buf_4"

# After the tree: port budgets move to the mean arrival of the built tree, so the constraints are read
# again before timing repair. SDC_FILE is unset at this stage, hence the path by our own name.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

source [file join $::env(FLOW_DIR) rules padding.tcl]
detailed_placement
check_placement -verbose
global_connect
