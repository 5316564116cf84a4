# Constraint gates for one mode on the globally placed block: every name in the constraints matches an
# object, and check_setup finds no unconstrained endpoint, unclocked register or loop
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $srams/${name}_slow_1p08V_125C.lib
}
read_db $::env(ODB)

# each pattern of a query that matches nothing is collected while the constraints are read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
      return $found
    }
    set flags [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {![llength [::checked_COMMAND -quiet {*}$flags $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}
set sdc $::env(SDC)
set failures 0
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL [file tail $sdc]: $message"
  incr failures
}
foreach query $::unmatched {
  puts "FAIL [file tail $sdc]: $query matches nothing"
  incr failures
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_output_delay
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts "FAIL [file tail $sdc]: check_setup reports"
  puts $findings
  incr failures
}

# inputs without a delay must be clocks or asynchronous inputs bounded by set_max_delay
set text [read [open $sdc]]
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing [sta::redirect_string_end]
foreach line [split $missing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set bounded [regexp "set_max_delay\[^\n\]*-from \\\[get_ports $name\\\]" $text]
  if {![llength [get_clocks -quiet $name]] && !$bounded} {
    puts "FAIL [file tail $sdc]: input $name has no delay and no bound"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "PASS [file tail $sdc]: all names matched, every endpoint constrained"
