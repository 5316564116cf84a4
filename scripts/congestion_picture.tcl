# Metal5 usage and capacity per gcell after the first global route of the clock-tree database
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# First global route as in flow/route/global_route.tcl, no repair. The flow stops on overflow; the picture goes
# on, since it is wanted most where the route overflows.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_picture.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# The router leaves its last capacity and usage per gcell in the database. Both count the blocked tracks, so
# usage over capacity is the fraction of the gcell's tracks taken, and usage above capacity is overflow.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set layer [[ord::get_db_tech] findLayer Metal5]
if { $grid == "NULL" || $layer == "NULL" } {
  error "no gcell grid or no Metal5 after global routing"
}
set micron [expr double([$block getDbUnitsPerMicron])]
proc microns { values } {
  lmap value $values { format %.3f [expr { $value / $::micron }] }
}

# table for scripts/congestion_picture.py, written whole or not at all
set table_file $::env(CONGESTION_TABLE)
set table [open $table_file.partial w]
puts $table "layer Metal5"
set die [$block getDieArea]
puts $table "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $table "macro [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $table "columns [microns $columns]"
puts $table "rows [microns $rows]"
set over 0
set excess 0
for { set i 0 } { $i < [llength $columns] } { incr i } {
  for { set j 0 } { $j < [llength $rows] } { incr j } {
    set capacity [expr { int([$grid getCapacity $layer $i $j]) }]
    set usage [expr { int([$grid getUsage $layer $i $j]) }]
    puts $table "gcell $i $j $capacity $usage"
    if { $usage > $capacity } {
      incr over
      incr excess [expr { $usage - $capacity }]
    }
  }
}
close $table
file rename -force $table_file.partial $table_file
puts "Metal5: [llength $columns] x [llength $rows] gcells, $over over capacity by $excess tracks in all"
