set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set strip_width [expr {round(6.0 * $dbu)}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# a port tied low in the netlist loses its tie so that a chain can drive it
proc free_output_port {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set tie [string match TIE* [[$driver getMaster] getName]]
    foreach input $inputs {
      foreach source [$input getITerms] {
        if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          set tie 1
        }
      }
    }
    if {!$tie} {
      error "scan stitch: $port is driven by [$driver getName], which is not a tie"
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads 0
      foreach source [$input getITerms] {
        if {![$source isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach source [$input getITerms] {
          odb::dbInst_destroy [$source getInst]
        }
        odb::dbNet_destroy $input
      }
    }
  }
  return $net
}

# serpentine over vertical strips from the north-west corner
proc order_by_location {insts} {
  global strip_width
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set strip [expr {$x / $strip_width}]
    set key [expr {$strip % 2 == 0 ? -$y : $y}]
    lappend keyed [list $strip $key $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc place_at_center {inst loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [inst_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# scan_en reaches its pins through a tree of buffers, each near its loads
proc build_enable_tree {root_net pins group_size} {
  global block buffer_master
  set level 0
  while {[llength $pins] > $group_size} {
    set drivers {}
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set group [lrange $pins $first [expr {$first + $group_size - 1}]]
      set name "scan_en_buffer_${level}_[expr {$first / $group_size}]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_${level}_[expr {$first / $group_size}]"]
      [$buffer findITerm Y] connect $net
      set loads {}
      foreach pin $group {
        $pin connect $net
        lappend loads [$pin getInst]
      }
      place_at_center $buffer $loads
      lappend drivers [$buffer findITerm A]
    }
    set pins $drivers
    incr level
  }
  foreach pin $pins {
    $pin connect $root_net
  }
}

# A chain whose output port the netlist already drives from a partition's
# scan output takes the flops after that partition: the partition's scan
# input stays on the port as in the RTL, and only the scan output is rewired.
proc stitch_chain {clock scan_in scan_out flops upstream} {
  global block buffer_master enable_pins chained report
  if {$upstream eq ""} {
    set previous [port_net $scan_in]
  } else {
    set port_net [$upstream getNet]
    $upstream disconnect
    set source "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"
    set previous [odb::dbNet_create $block "[string map {[ _ ] _ / _} $source]_chain"]
    $upstream connect $previous
    foreach iterm [$port_net getITerms] {
      error "scan stitch: $scan_out also reaches [[$iterm getInst] getName]"
    }
  }
  foreach flop $flops {
    if {[dict exists $chained [$flop getName]]} {
      error "scan stitch: [$flop getName] is on two chains"
    }
    dict set chained [$flop getName] $clock
    [$flop findITerm SI] connect $previous
    lappend enable_pins [$flop findITerm SE]
    set previous [output_net $flop QN]
  }

  if {$upstream eq ""} {
    set port_net [free_output_port $scan_out]
  }
  set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] _} $scan_out]_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  place_at_center $buffer [list [lindex $flops end]]

  set line "chain $scan_in -> $scan_out clock $clock flops [llength $flops] inverted [expr {[llength $flops] % 2}]"
  if {$upstream ne ""} {
    append line " after $source"
  }
  lappend report $line
  foreach flop $flops {
    lappend report "  [$flop getName]"
  }
}

# The driver of a scan output port when a partition's scan output drives it,
# through any buffers that placement has put between them.
proc upstream_pin {scan_out} {
  global block
  set net [[$block findBTerm $scan_out] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set source $driver
  while {$source ne "" && ![[[$source getInst] getMaster] isBlock]} {
    set inst [$source getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [[$inst findITerm A] getNet]
    set source ""
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
    }
  }
  return [expr {$source eq "" ? "" : $driver}]
}

proc distance {inst x y} {
  lassign [inst_center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set enable_pins {}
set report {}
set chained [dict create]
set chains_of [dict create]
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] $chain
}

# chains on one clock share its flops in turn, from west to east by where each goes on
dict for {clock chains} $chains_of {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {$flops eq {}} {
    error "scan stitch: no scan flop on $clock"
  }
  set flops [order_by_location $flops]

  set keyed {}
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set upstream [upstream_pin $scan_out]
    if {$upstream ne ""} {
      set box [$upstream getBBox]
    } else {
      set box [[$block findBTerm $scan_out] getBBox]
    }
    set x [center_x $box]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend keyed [list $x $chain $upstream [list $x $y]]
  }

  set count [llength $keyed]
  set total [llength $flops]
  set index 0
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry x chain upstream start
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set share [lrange $flops $first $last]
    # a chain behind a partition starts at the end of its share nearer to the
    # partition's pin; one alone ends nearer to its output port
    lassign $start start_x start_y
    if {[llength $share] > 1} {
      set first_distance [distance [lindex $share 0] $start_x $start_y]
      set last_distance [distance [lindex $share end] $start_x $start_y]
      if {$upstream eq "" ? $first_distance < $last_distance : $last_distance < $first_distance} {
        set share [lreverse $share]
      }
    }
    stitch_chain {*}$chain $share $upstream
    incr index
  }
}

# every scan flop must sit in a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    error "scan stitch: [$inst getName] is on no chain's clock"
  }
}

build_enable_tree [port_net scan_en] $enable_pins 24

file mkdir $out_dir/reports
set handle [open $out_dir/reports/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
foreach line $report {
  if {[string match chain* $line]} {
    puts "scan stitch: $line"
  }
}
