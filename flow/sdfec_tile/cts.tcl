set ::env(FROM_STAGE) 3_4_place
source flow/sdfec_tile/setup.tcl
source flow/padding.tcl
source flow/clock_layers.tcl

set block [ord::get_db_block]

# The memories leave the clock net while the tree is built, or the tree
# builder gives them a macro tree of their own, clocked apart from the
# registers that talk to them.
set memory_clock_pins {}
set memory_gates {}
set memory_clock_gates [env_or MEMORY_CLOCK_GATES 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      if {!$memory_clock_gates} {
        lappend memory_clock_pins $iterm
        $iterm disconnect
        continue
      }
      # with gated memory clocks the gate leaves the tree, and its memory pins stay on it
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      if {[lsearch -exact $memory_gates $gate] < 0} {
        lappend memory_gates $gate
        [$gate findITerm CLK] disconnect
      }
    }
  }
}
if {$memory_clock_gates} {
  puts "cts: [llength $memory_gates] memory clock gates held out of the tree"
} else {
  puts "cts: [llength $memory_clock_pins] memory clock pins held out of the tree"
}

set clock_buffers [env_or CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_slew [env_or CTS_MAX_SLEW 60] -max_skew [env_or CTS_MAX_SKEW 30] \
  -sink_clustering_size [env_or CTS_CLUSTER_SIZE 20] -apply_ndr none

# Each memory gets a buffer of its own beside its clock pins, fed from the
# register tree: level 1 is the net that feeds the leaf buffers, so the
# memory sees the registers' arrival, and each level above is one buffer
# earlier, which leaves less hold to pad at the memory inputs.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}]
}

set memory_level [env_or MEMORY_CLOCK_LEVEL 1]
# a gate hangs one level higher, for its own delay ahead of the memory pins
if {$memory_clock_gates} {
  incr memory_level
}
set level_nets [dict create]
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[is_tree_buffer $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {$flops == 0} {
    continue
  }
  set tap $net
  for {set level 0} {$level < $memory_level} {incr level} {
    set driver [driver_of $tap]
    if {![is_tree_buffer $driver]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }
  dict set level_nets [$tap getName] $tap
}
if {[dict size $level_nets] == 0} {
  error "cts: no clock buffer drives flops"
}

# the tap nearest to a memory is the one with a load nearest to its pins
proc nearest_tap {pins level_nets} {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  set best ""
  set best_distance 1e18
  dict for {tap_name net} $level_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance $pin_x $pin_y]
}

set memory_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set memory_pins [dict create]
foreach iterm $memory_clock_pins {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $memory_pins {
  lassign [nearest_tap $pins $level_nets] best best_distance pin_x pin_y
  regsub -all {[^A-Za-z0-9]+} $name _ base
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$base]
  set net [odb::dbNet_create $block clknet_memory_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # A few microns into the street the buffer sits on rails that a strap
  # feeds close by; at the row's end beside the memory it dropped 1.1%.
  set orient [[[lindex $pins 0] getInst] getOrient]
  set outward [expr {$orient in {MY R180} ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $outward * round(4.0 * [$block getDbUnitsPerMicron])}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, %.1f um from its nearest load" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# Each memory gate drives its pins through a clock buffer, since the gate
# alone gives about 357 ps of slew at SS on a memory clock pin. The gate and
# the buffer sit in the street beside the pins.
foreach gate $memory_gates {
  set output [$gate findITerm GCLK]
  set pin_net [$output getNet]
  set pins {}
  foreach iterm [$pin_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend pins $iterm
    }
  }
  lassign [nearest_tap $pins $level_nets] best best_distance pin_x pin_y
  [$gate findITerm CLK] connect $best
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ base
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$base]
  set net [odb::dbNet_create $block clknet_memory_$base]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  set orient [[[lindex $pins 0] getInst] getOrient]
  set outward [expr {$orient in {MY R180} ? 1 : -1}]
  set micron [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {$pin_x + $outward * round(4.0 * $micron)}] $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$pin_x + $outward * round(6.0 * $micron)}] $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s on %s, %.1f um from its nearest load" [$gate getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# legal places for the tree before it is timed
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage 4_1_tree

repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
# hold buffers on wide nets can leave slow edges
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew
report_stage 4_1_cts
save_stage 4_1_cts
