# Bad inputs that scripts/current_density.py must fail on: the kit's technology LEF with the Metal1 limit cut
# to a tenth, with Metal1's limit written as a width table, which the script does not read, and with the Via1
# limit cut to a tenth; and sign-off's grid currents with the largest Metal1 segment of VDD scaled twenty times,
# with the largest Via1 link of VDD a thousand times over (a rail fed far beyond its cells' draw, judged by its
# bound), and with that link at zero (a rail whose cells draw more than its links feed)
set source [open $::env(LEF)]
set text [read $source]
close $source

# technology LEF copies
set metal1 {(LAYER Metal1\s.*?)DCCURRENTDENSITY AVERAGE 1 ;}
set via1 {(LAYER Via1\s.*?)DCCURRENTDENSITY AVERAGE 0.4 ;}
foreach {name pattern replacement} [list \
  metal1_tenth.lef $metal1 {\1DCCURRENTDENSITY AVERAGE 0.1 ;} \
  metal1_table.lef $metal1 "\\1DCCURRENTDENSITY AVERAGE\n    WIDTH 0.16 0.44 ;\n    TABLEENTRIES 1 1 ;" \
  via1_tenth.lef $via1 {\1DCCURRENTDENSITY AVERAGE 0.04 ;}] {
  if {![regexp $pattern $text]} {
    error "no $pattern in $::env(LEF)"
  }
  regsub $pattern $text $replacement changed
  set copy [open [file join $::env(SCRATCH) $name] w]
  puts -nonewline $copy $changed
  close $copy
  puts "wrote [file join $::env(SCRATCH) $name]"
}

# current files, VDD with one link changed
proc write_changed {folder lower_layer upper_layer factor} {
  file mkdir [file join $::env(SCRATCH) $folder]
  foreach name {VSS.current.csv VDD.voltage.csv VSS.voltage.csv VDD.log} {
    file delete [file join $::env(SCRATCH) $folder $name]
    file link -symbolic [file join $::env(SCRATCH) $folder $name] [file normalize [file join $::env(IR) $name]]
  }
  set source [open [file join $::env(IR) VDD.current.csv]]
  set rows [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set largest -1
  set index 0
  foreach row $rows {
    lassign [split $row ,] lower - - upper - - current
    if {$lower eq $lower_layer && $upper eq $upper_layer && [string is double -strict $current]
        && ($largest < 0 || $current > [lindex [split [lindex $rows $largest] ,] 6])} {
      set largest $index
    }
    incr index
  }
  if {$largest < 0} {
    error "no $lower_layer to $upper_layer link in [file join $::env(IR) VDD.current.csv]"
  }
  set fields [split [lindex $rows $largest] ,]
  set scaled [format %.3e [expr {$factor * [lindex $fields 6]}]]
  lset rows $largest [join [lreplace $fields 6 6 $scaled] ,]
  set copy [open [file join $::env(SCRATCH) $folder VDD.current.csv] w]
  puts $copy [join $rows "\n"]
  close $copy
  puts "wrote [file join $::env(SCRATCH) $folder VDD.current.csv], line [expr {$largest + 1}] at $scaled A"
}
write_changed ir Metal1 Metal1 20
write_changed ir_via_high Metal1 Metal2 1000
write_changed ir_via_lost Metal1 Metal2 0
