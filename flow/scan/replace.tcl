# Replace every flip-flop with its scan twin before the power grid exists, since scan_replace crashes on IHP
# once the grid is built. The chains are stitched after global placement (flow/scan/stitch.tcl).
set block [ord::get_db_block]
set flops_before 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
    incr flops_before
  }
}

scan_replace

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    incr scan_flops
  } elseif {[string match "sg13g2_df*" $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 901 "[llength $plain_flops] flip-flops have no scan twin, [lindex $plain_flops 0] first"
}
utl::info FLW 902 "scan_replace: $flops_before flip-flops, $scan_flops scan flip-flops"

# scan enable on every scan flop now, scan inputs at stitching
set scan_en [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  if {[$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_en
  }
}
