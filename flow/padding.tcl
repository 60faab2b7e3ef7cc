# one site each side of every master with five or more pins that are not supplies
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
if {$padded_masters eq {}} {
  error "padding: no master has five or more signal pins"
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side of [llength $padded_masters] masters"
