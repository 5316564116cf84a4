# Masters that get one site of padding on each side: every flip-flop and every cell with five or more
# signal pins, read from the kit's LEF as loaded. A flip-flop is a core cell with a CLK input and no
# gated clock output.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      set pin_names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        incr signal_pins
        lappend pin_names [$mterm getName]
      }
      set flop [expr {"CLK" in $pin_names && "GCLK" ni $pin_names}]
      if {$flop || $signal_pins >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
