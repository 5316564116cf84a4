# Clock insertion delay and skew at the sinks of clk and apb_clk, one corner per session

set root [file dirname [file dirname [file normalize [info script]]]]

# Without CORNER, run each corner in a session of its own, since corners loaded together in one session
# mix the generated latencies.
if {![info exists ::env(CORNER)]} {
  set report [open $::env(REPORT) w]
  close $report
  set failed {}
  foreach corner {slow typ fast} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash -threads 4 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  set verdict [expr {[llength $failed] ? "FAIL: clock skew (corners [join $failed {, }])" : "PASS: clock skew, all three corners"}]
  set report [open $::env(REPORT) a]
  puts $report $verdict
  close $report
  puts $verdict
  exit [expr {[llength $failed] ? 1 : 0}]
}

set corner $::env(CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL: clock skew, unknown corner $corner"
  exit 1
}
lassign [dict get $libraries $corner] cells memories
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/tarboro_cfp_func.sdc"}]

set lines {}
proc emit {text} {
  puts $text
  lappend ::lines $text
}
proc finish {status} {
  set report [open $::env(REPORT) a]
  puts $report [join $::lines "\n"]
  puts $report ""
  close $report
  exit $status
}

if {[catch {
  read_liberty $platform/lib/$cells.lib
  foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram_libs/${name}_$memories.lib
  }
  read_db $::env(ODB)
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform/setRC.tcl
  # SPEF may name a file for each corner by {corner}; SPEF_TYP names the typical corner's, at nominal RC
  if {$corner eq "typ" && [info exists ::env(SPEF_TYP)] && $::env(SPEF_TYP) ne ""} {
    set spef $::env(SPEF_TYP)
    read_spef $spef
    set parasitics "read from $spef"
  } elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner] $::env(SPEF)]
    read_spef $spef
    set parasitics "read from $spef"
  } else {
    # Before routing, CLOCK_WIRE=metal45 estimates clock wire at Metal4 and Metal5 RC, as the clock rule routes it;
    # the platform's clock wire (2.49 ohm/um) reads long arms up to 0.4 ns late.
    set parasitics "estimated from placement"
    if {[info exists ::env(CLOCK_WIRE)] && $::env(CLOCK_WIRE) eq "metal45"} {
      set_wire_rc -clock -layers {Metal4 Metal5}
      append parasitics ", clock wire at Metal4 and Metal5 RC"
    }
    estimate_parasitics -placement
  }
} message]} {
  emit "FAIL: clock skew at the $corner corner, could not be set up: $message"
  finish 1
}

# The constraints' 5% derates are for the path checks; the tree is measured as built.
unset_timing_derate
set_propagated_clock [all_clocks]

emit "Clock tree of [[ord::get_db_block] getName] at the $corner corner"
emit ""
emit "database:   $::env(ODB)"
emit "parasitics: $parasitics"
emit "arrivals:   rising edge at each sink, late analysis, no derates, ns"
emit ""

# sinks: register and SRAM clock pins, through the clock gates
set failures {}
set clock_sinks [dict create]
foreach clock {clk apb_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    emit "FAIL $clock is not defined by $sdc"
    lappend failures "$clock undefined"
    continue
  }
  set registers {}
  set memories {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e10 || $arrival > 1e10} {
      lappend missing [get_full_name $pin]
      continue
    }
    set entry [list $arrival [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend memories $entry
    } else {
      lappend registers $entry
    }
  }
  if {[llength $missing]} {
    emit "FAIL $clock: [llength $missing] sinks without an arrival, [lindex $missing 0] first"
    lappend failures "$clock arrivals"
  }
  if {![llength $registers]} {
    emit "FAIL $clock has no register sinks"
    lappend failures "$clock sinks"
    continue
  }
  dict set clock_sinks $clock [list $registers $memories]
}

# every clocked register is on one of the two clocks
set clocked 0
dict for {clock sinks} $clock_sinks {
  incr clocked [expr {[llength [lindex $sinks 0]] + [llength [lindex $sinks 1]]}]
}
set all_sinks [llength [all_registers -clock_pins]]
if {$clocked != $all_sinks} {
  emit "FAIL [expr {$all_sinks - $clocked}] register clock pins are on neither clk nor apb_clk"
  lappend failures "unclocked sinks"
}

emit [format "%-8s %-9s %6s %9s %9s %9s %7s" clock sinks count earliest latest mean spread]
set figures [dict create]
dict for {clock sinks} $clock_sinks {
  lassign $sinks registers memories
  set everything [lsort -real -index 0 [concat $registers $memories]]
  set sorted_registers [lsort -real -index 0 $registers]
  set mean 0.0
  foreach entry $registers {
    set mean [expr {$mean + [lindex $entry 0]}]
  }
  set mean [expr {$mean / [llength $registers]}]
  foreach {label group} [list registers $sorted_registers SRAMs [lsort -real -index 0 $memories] all $everything] {
    if {![llength $group]} {
      continue
    }
    set total 0.0
    foreach entry $group {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set earliest [lindex $group 0 0]
    set latest [lindex $group end 0]
    emit [format "%-8s %-9s %6d %9.3f %9.3f %9.3f %7.3f" $clock $label [llength $group] $earliest $latest \
      [expr {$total / [llength $group]}] [expr {$latest - $earliest}]]
  }
  dict set figures $clock [list [lindex $everything end 0] [lindex $everything end 1] \
    [lindex $everything 0 0] [lindex $everything 0 1] $mean $memories]
}
emit ""

# limits on clk; apb_clk for information
set max_insertion 3.0
set max_skew 0.6
set max_sram_early 0.3
if {[dict exists $figures clk]} {
  lassign [dict get $figures clk] latest latest_pin earliest earliest_pin mean memories
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $max_insertion}]
  emit [format "%s clk insertion %.3f ns at %s, limit %.1f ns" [expr {$ok ? "PASS" : "FAIL"}] $latest $latest_pin $max_insertion]
  if {!$ok} {
    lappend failures insertion
  }
  set ok [expr {$skew <= $max_skew}]
  emit [format "%s clk skew %.3f ns, %s to %s, limit %.1f ns" [expr {$ok ? "PASS" : "FAIL"}] $skew $earliest_pin $latest_pin $max_skew]
  if {!$ok} {
    lappend failures skew
  }
  if {![llength $memories]} {
    emit "FAIL no SRAM clock pin on clk"
    lappend failures "SRAM sinks"
  }
  foreach entry [lsort -real -index 0 $memories] {
    lassign $entry arrival pin
    set offset [expr {$arrival - $mean}]
    set ok [expr {$offset >= -$max_sram_early && $offset <= $max_skew}]
    emit [format "%s SRAM %s %+.3f ns from the register mean (%.1f early to %.1f late allowed)" \
      [expr {$ok ? "PASS" : "FAIL"}] $pin $offset $max_sram_early $max_skew]
    if {!$ok} {
      lappend failures "SRAM arrival"
    }
  }
}
if {[dict exists $figures apb_clk]} {
  lassign [dict get $figures apb_clk] latest latest_pin earliest earliest_pin
  emit [format "INFO apb_clk insertion %.3f ns, skew %.3f ns" $latest [expr {$latest - $earliest}]]
}
emit ""
if {[llength $failures]} {
  emit "FAIL: clock skew at the $corner corner ([join [lsort -unique $failures] {, }])"
  finish 1
}
emit "PASS: clock skew at the $corner corner"
finish 0
