# Detailed routing and antenna repair of the routed block, for the ECO and the trunk passes

# the flow's detailed route arguments
proc route_arguments {drc_report} {
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# An ECO's detailed route can stop on a pin without access point (DRT-1231), or on a wire of its own first run
# that it reads back as non-orthogonal (DRT-1010, at off-grid SRAM and port pins), on nets that it did not touch.
# Those nets lose their wires too, and the route runs again.
proc route_detailed {block arguments} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 3 || (![string match "*DRT-1231*" $message] && ![string match "*DRT-1010*" $message])} {
      error $message
    }
    set nets {}
    foreach line [lsearch -all -inline [split $log \n] "*DRT-1010*"] {
      if {[regexp {on net (\S+)\s*$} $line -> name] && [$block findNet $name] ne "NULL"} {
        lappend nets [$block findNet $name]
      }
    }
    foreach line [lsearch -all -inline [split $log \n] "*DRT-1231*"] {
      foreach word [regexp -all -inline {\S+/\S+} $line] {
        set word [string trimright $word .,:)]
        set split [string last / $word]
        set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $word [expr {$split + 1}] end]]}]
        set net [expr {$iterm eq "NULL" ? [$block findNet $word] : [$iterm getNet]}]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {![llength $nets]} {
      error $message
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 995 "detailed route stopped on [llength $nets] nets (DRT-1231 or DRT-1010), unrouted and routed again"
  }
}


# Antenna repair puts its diodes against their gates without the padding (signoff-2: 14 against flops). Each
# diode beside a padded cell is legalized with a site of padding of its own, all else locked, and its net is
# routed again on the guides that it has.
proc legalize_diodes {block route_args} {
  set padded [padded_masters]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $padded} {
      set box [$inst getBBox]
      dict set edges [list [$box yMin] [$box xMin]] 1
      dict set edges [list [$box yMin] [$box xMax]] 1
    }
  }
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set box [$inst getBBox]
      if {[dict exists $edges [list [$box yMin] [$box xMax]]] || [dict exists $edges [list [$box yMin] [$box xMin]]]} {
        lappend diodes $inst
      }
    }
  }
  if {![llength $diodes]} {
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $diodes {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $diodes {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr moved
    }
  }
  if {$moved} {
    route_detailed $block $route_args
  }
  utl::info FLW 978 "[llength $diodes] antenna diodes beside padded cells, $moved moved and their nets routed again"
  return $moved
}


# A diode that the repair puts beside its gate's cell can join the net through Metal3, away from the run that
# breaks the rule (closing-1: a clock leaf's 276 um Metal2 run onto a flop's CLK pin 11 um from four diodes,
# each round). Each gate on a net still over the ratio gets a diode of its own in the next row, under its pin,
# since a reroute can move the run to another gate of the net.
proc violating_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    } elseif {[string match "*VIOLATED*" $line] && $net ni $nets} {
      lappend nets $net
    }
  }
  close $channel
  return $nets
}
proc diodes_at_pins {block route_args stem prefix round} {
  set report [file join $::env(REPORTS_DIR) ${stem}_antennas_pins$round.log]
  check_antennas -report_file $report
  set names [violating_nets $report]
  if {![llength $names]} {
    return 0
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  global_route -start_incremental
  set diodes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 970 "antenna report names net $name, not in the block"
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [$gate getMaster] eq $master || [[$gate getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $master "ANTENNA_${prefix}_${round}_[llength $diodes]"]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] gate_x gate_y
      $diode setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
        [expr {$gate_y + $row_height}]
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      utl::info FLW 971 "antenna diode [$diode getName] under [$gate getName]/[[$iterm getMTerm] getName] on $name"
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_detailed $block $route_args
  return [llength $names]
}

# Rerouted nets can break the antenna rule again. The reports are named from the stem and the diodes at pins
# from the prefix.
proc repair_routed_antennas {block route_args stem prefix} {
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
      repair_antennas
      route_detailed $block $route_args
      incr antenna_rounds
    }
  }
  legalize_diodes $block $route_args
  for {set pin_round 1} {$pin_round <= 3 && [diodes_at_pins $block $route_args $stem $prefix $pin_round]} \
    {incr pin_round} {}
  check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas.log]
}
