source flow/lib.tcl

set out_dir [env_or LAYOUT_DIR build/eco2/pnr/sdfec8_tile]
set eco_file [env_or ECO_FILE eco2/eco2_tile.eco]

read_db $out_dir/6_0_released.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the ECO file
set handle [open $eco_file]
set lines [split [read $handle] "\n"]
close $handle

set touched {}
set held_nets {}
set spares {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {$words eq {}} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: line $number, net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    spare {
      lappend spares [lindex $words 1]
    }
    pin {
      lassign [lrange $words 1 end] inst_name pin from to
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: line $number, no cell $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: line $number, $inst_name has no pin $pin"
      }
      set current [$iterm getNet]
      set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
      if {$current_name ne $from} {
        error "eco: line $number, $inst_name/$pin is on $current_name, not $from"
      }
      $inst setDoNotTouch 0
      # the spares' ties are dont_touch, which refuses a change of pins
      foreach name [list $from $to] {
        if {$name eq "-"} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: line $number, no net $name"
        }
        if {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          dict set held_nets $name 1
        }
        dict set touched $name 1
      }
      $iterm disconnect
      if {$to ne "-"} {
        $iterm connect [$block findNet $to]
      }
    }
    default {
      error "eco: line $number, cannot read '$line'"
    }
  }
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}

# the changed nets lose their wires and are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $out_dir/6_1_edit.nets w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "eco: [llength $spares] spares taken, [dict size $touched] nets to route again"
save_stage 6_1_edit
