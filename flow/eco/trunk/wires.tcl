# Wire helpers of the trunk route: a routed net held against the router's repair, and the nets of its DRC report

# a wire as its list of operations, without junction numbers; the offsets of a patch (RECT) are not readable
# from Tcl, so a patch stands as its name alone
proc wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $::odb::dbWireDecoder_PATH {
        lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend operations [list junction [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend operations [list short [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend operations [list vwire [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend operations [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend operations [list point {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend operations [list via [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend operations [list via [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend operations [list rect]
      } $::odb::dbWireDecoder_ITERM {
        lappend operations [list iterm [[$decoder getITerm] getId]]
      } $::odb::dbWireDecoder_BTERM {
        lappend operations [list bterm [[$decoder getBTerm] getId]]
      } $::odb::dbWireDecoder_RULE {
        lappend operations [list rule [[$decoder getRule] getName]]
      }
  }
  return $operations
}

# The detailed router neither rips up nor reroutes a net whose wire starts with a FIXED path. A wire cannot be
# written again with another type from Tcl (a patch's offsets are not readable), so a net is held by a path in
# front of its wire, a second copy of its first via in the same place, and released by another, ROUTED.
proc front_via {net type} {
  set wire [$net getWire]
  set operations [wire_operations $wire]
  set first [lsearch -index 0 $operations via]
  if {$first < 1 || [lindex $operations $first-1 0] ne "point"} {
    return 0
  }
  set block [$net getBlock]
  set via [[$block getTech] findVia [lindex $operations $first 1]]
  set block_via [expr {$via eq "NULL"}]
  if {$block_via} {
    set via [$block findVia [lindex $operations $first 1]]
  }
  lassign [lindex $operations $first-1] - x y
  set scratch [odb::dbNet_create $block "front_via_[$net getId]"]
  set fronted [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fronted
  $encoder newPath [$via getBottomLayer] $type
  $encoder addPoint $x $y
  if {$block_via} {
    $encoder addVia $via
  } else {
    $encoder addTechVia $via
  }
  $encoder end
  $fronted append $wire
  odb::dbWire_destroy $wire
  $fronted attach $net
  odb::dbNet_destroy $scratch
  check_front $net $operations $type
  return 1
}

# the net's wire against the operations it had, behind a via path of the type
proc check_front {net operations type} {
  set fronted [wire_operations [$net getWire]]
  if {[lindex $fronted 0 0] ne "path" || [lindex $fronted 0 2] ne $type || [lrange $fronted 3 end] ne $operations} {
    utl::error FLW 1003 "the wire of [$net getName] differs from its shapes once given a $type via in front"
  }
}

proc hold_wire {net} {
  if {![front_via $net FIXED]} {
    utl::error FLW 1002 "[$net getName] has no via on a point to hold its wire by"
  }
}

# markers of a DRC report of the router, each as its nets and its box in microns
proc report_markers {block report} {
  set markers {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets {}
    # split on blanks, as a Tcl list would drop the names' escapes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match "net:*" $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 1004 "net $name of $report not found"
      }
      lappend nets $net
    }
    gets $file line
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      utl::error FLW 1005 "marker of $report without a box"
    }
    lappend markers [list $nets [list $x1 $y1 $x2 $y2]]
  }
  close $file
  return $markers
}

proc check_trunk_routed {trunk} {
  set unrouted 0
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    utl::error FLW 1001 "the trunk route left $unrouted trunk nets without a wire"
  }
}
