# On a layer where the block holds tracks free by obstructions (the top's
# M7), the abstract's one obstruction over the die is replaced by the strips
# between those tracks, each track left open by its width and the layer's
# spacing on either side.

proc reserved_slots {layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spacing [$layer getSpacing]
  set slots {}
  set axis ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set this x
      lappend slots [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    } elseif {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set this y
      lappend slots [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    } else {
      error "abstract: obstruction on [$layer getName] at ([$box xMin] [$box yMin]) crosses the die in neither direction"
    }
    if {$axis ne "" && $axis ne $this} {
      error "abstract: obstructions on [$layer getName] run both ways"
    }
    set axis $this
  }
  return [list $axis [lsort -integer -index 0 $slots]]
}

# intervals of the die along the axis left between the slots
proc strips_between {low high slots} {
  set strips {}
  set start $low
  foreach slot $slots {
    lassign $slot slot_low slot_high
    if {$slot_low > $start} {
      lappend strips [list $start $slot_low]
    }
    set start [expr {max($start, $slot_high)}]
  }
  if {$start < $high} {
    lappend strips [list $start $high]
  }
  return $strips
}

# widest supply metal on the layer in each strip
proc strip_widths {layer axis strips} {
  set widths [lrepeat [llength $strips] [$layer getWidth]]
  set lows [lmap strip $strips {lindex $strip 0}]
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set low [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
        set index [lsearch -integer -bisect $lows $low]
        if {$index >= 0 && $width > [lindex $widths $index]} {
          lset widths $index $width
        }
      }
    }
  }
  return $widths
}

proc microns {value dbu} {
  return [string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .]
}

proc open_reserved_tracks {lef_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }

  set handle [open $lef_file]
  set text [read $handle]
  close $handle

  foreach layer $layers {
    set name [$layer getName]
    lassign [reserved_slots $layer] axis slots
    if {$axis eq "x"} {
      set strips [strips_between [$die xMin] [$die xMax] $slots]
    } else {
      set strips [strips_between [$die yMin] [$die yMax] $slots]
    }
    set widths [strip_widths $layer $axis $strips]
    set least [$layer getWidth]

    # the abstract's one rectangle over the die on this layer
    set pattern "\n    LAYER $name ;\n     RECT +(\\S+) +(\\S+) +(\\S+) +(\\S+) ;\n"
    if {![regexp -indices $pattern $text whole] || [regexp "\n    LAYER $name ;\n     RECT \[^\n\]*\n     RECT" $text]} {
      error "abstract: no single obstruction over the die on $name in $lef_file"
    }
    regexp $pattern $text -> x0 y0 x1 y1
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach value [list $x0 $y0 $x1 $y1] expected $die_box {
      if {abs(round($value * $dbu) - $expected) > 1} {
        error "abstract: the obstruction on $name is not the die ($x0 $y0 $x1 $y1)"
      }
    }

    # A strip of least-width wires gets that width as its design rule width,
    # or a router would keep the wide-wire spacing from the whole strip and
    # close the tracks beside it. Strips with supply straps stay plain.
    set narrow ""
    set wide ""
    foreach strip $strips width $widths {
      lassign $strip low high
      if {$axis eq "x"} {
        set rect [list $low [$die yMin] $high [$die yMax]]
      } else {
        set rect [list [$die xMin] $low [$die xMax] $high]
      }
      set line "     RECT  [join [lmap value $rect {microns $value $dbu}] { }] ;\n"
      if {$width > $least} {
        append wide $line
      } else {
        append narrow $line
      }
    }
    set obstruction "\n"
    if {$narrow ne ""} {
      append obstruction "    LAYER $name DESIGNRULEWIDTH [microns $least $dbu] ;\n" $narrow
    }
    if {$wide ne ""} {
      append obstruction "    LAYER $name ;\n" $wide
    }
    set text [string replace $text [lindex $whole 0] [lindex $whole 1] $obstruction]
    puts "abstract: $name left open on [llength $slots] tracks, [llength $strips] strips blocked,\
      [regexp -all {\n} $wide] of them holding metal wider than [microns $least $dbu] um"
  }

  set handle [open $lef_file w]
  puts -nonewline $handle $text
  close $handle
}
