# Pins of another grade's layout, for a grade that drops into its slot: each
# port takes the layer and shape that the given DEF gives it, and is fixed
# there. A port that the DEF lacks, or a DEF port that the design lacks,
# stops the stage, as does a pin of more than one shape.
proc copy_slot_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} {
    error "slot pins: no PINS section in $def_file"
  }
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "slot pins: $def_file is not in the design's units"
  }
  set found 0
  foreach entry [lrange [split $body ";"] 0 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $shapes] != 6} {
      error "slot pins: $name has [expr {[llength $shapes] / 6}] shapes in $def_file"
    }
    lassign $shapes - layer_name x1 y1 x2 y2
    if {![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> - x y orient] || $orient ne "N"} {
      error "slot pins: $name is not placed north-facing in $def_file"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "slot pins: the design has no port $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "slot pins: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr found
  }
  if {$found != $count || $found != [llength [$block getBTerms]]} {
    error "slot pins: $found pins copied, $count in $def_file, [llength [$block getBTerms]] ports in the design"
  }
  puts "slot pins: $found pins as in $def_file"
}
