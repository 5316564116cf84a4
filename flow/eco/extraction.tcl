# Kit extraction of the routed block and its slack by corner, for the ECO and the trunk passes

proc report_corner_slack {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 990 [format "%s, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 991 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Kit extraction: the openrcx rules that the kit ships, and the cut resistances of its technology LEF
# (kit_cut_resistances, from the project's layer RC, which also sets the estimates)
source [file join $::env(FLOW_DIR) place layer_rc.tcl]
set extraction_corner 0
proc read_kit_extraction {spef} {
  dict for {layer ohms} [kit_cut_resistances] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
    }
  }
  if {!$::extraction_corner} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [scaled_spef $spef $corner]
  }
}

# Sign-off times the slow corner at maximum RC and the fast one at minimum RC, with the capacitance unit of its
# SPEF scaled by ECO_RC_SCALE; a copy of the SPEF for each corner does the same here.
proc scaled_spef {spef corner} {
  set scales [expr {[env_var_exists_and_non_empty ECO_RC_SCALE] ? $::env(ECO_RC_SCALE) : {}}]
  if {![dict exists $scales $corner]} {
    utl::error FLW 982 "no capacitance scale for the $corner corner in ECO_RC_SCALE"
  }
  set copy [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $copy w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * [dict get $scales $corner]}] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    utl::error FLW 981 "no C_UNIT line in $spef"
  }
  return $copy
}
