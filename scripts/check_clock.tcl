source [file join [file dirname [info script]] check_load.tcl]

set insertion_limit 600.0
set block_skew_limit 100.0
set tile_skew_limit 80.0
set boundary_target [dict get {ss 500.0 ff 280.0} $check_corner]
set boundary_tolerance 60.0
set failed 0

proc fail {message} {
  global failed
  puts "clock: $message"
  set failed 1
}

# sinks: register and memory clock pins on clk, by tile
set sinks [all_registers -clock clk -clock_pins -edge_triggered]
if {[llength $sinks] == 0} {
  error "check: no register clock pin on clk"
}

# With gated memory clocks (CHECK_MEMORY_CLOCK_PINS=1) each memory clock pin
# hangs on a gate and buffer of its own. The timer finds no register behind a
# write clock pin, so every memory clock pin is taken by name, and one that no
# clock reaches fails.
if {[check_env CHECK_MEMORY_CLOCK_PINS 0]} {
  set registered [dict create]
  foreach pin $sinks {
    dict set registered [get_full_name $pin] 1
  }
  set added 0
  set unreached {}
  foreach master $memory_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {![string match *clk [get_property $pin lib_pin_name]] || [dict exists $registered [get_full_name $pin]]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          lappend sinks $pin
          incr added
        } else {
          lappend unreached [get_full_name $pin]
        }
      }
    }
  }
  puts "$added memory clock pins added to the sinks"
  if {[llength $unreached]} {
    fail "[llength $unreached] memory clock pins have no clock arrival, such as [lrange $unreached 0 4]"
  }
}
set arrivals {}
set groups {}
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    incr unclocked
    continue
  }
  dict set arrivals $name $arrival
  if {$check_flat && [regexp {^(u_tile\d+)/} $name -> tile]} {
    dict lappend groups $tile $name
  } elseif {$check_flat} {
    dict lappend groups top $name
  } else {
    dict lappend groups $check_design $name
  }
}
if {$unclocked} {
  fail "$unclocked sinks have no clock arrival"
}

# a built tree drives the sinks from buffers or inverters, not from the port or a clock gate
set drivers {}
set unbuffered 0
foreach pin $sinks {
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {![dict exists $drivers $key]} {
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
        set driver [get_property [get_cells -of_objects $other] ref_name]
      }
    }
    dict set drivers $key $driver
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} [dict get $drivers $key]]} {
    incr unbuffered
  }
}
puts "$unbuffered of [llength $sinks] sinks are driven by no clock buffer or inverter"
if {$unbuffered > [llength $sinks] / 2} {
  fail "no clock tree: most sinks hang on the port or a clock gate"
}

proc spread {names} {
  global arrivals
  set values [lmap name $names {dict get $arrivals $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# insertion and skew, in ps
puts [format "%-12s %7s %9s %9s %9s %9s" group sinks min mean max skew]
set all_names [dict keys $arrivals]
if {$check_flat} {
  lappend groups all $all_names
}
foreach {group names} $groups {
  lassign [spread $names] low mean high skew
  puts [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $names] $low $mean $high $skew]
  # the top's own registers count in the block's skew alone
  if {$group eq "top"} {
    continue
  }
  set limit [expr {$group in [list all $check_top_cell] ? $block_skew_limit : $tile_skew_limit}]
  if {$skew > $limit} {
    fail [format "skew %.1f ps in %s, limit %.0f" $skew $group $limit]
  }
}
lassign [spread $all_names] low mean high skew
if {$check_corner eq "ss" && $high > $insertion_limit} {
  fail [format "insertion %.1f ps at SS, limit %.0f" $high $insertion_limit]
}

# boundary latency at the stream port registers of the block
if {$check_design eq $check_top_cell} {
  set clock_pin_of {}
  foreach pin $sinks {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set port_registers {}
  set inputs [get_ports {in_valid in_data[*] in_last out_ready}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_registers [dict get $clock_pin_of $cell] 1
    }
  }
  set outputs [get_ports {out_valid out_data[*] out_last in_ready}]
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name 1
    }
  }
  if {[dict size $port_registers] == 0} {
    fail "no register found at the stream ports"
  } else {
    set names [dict keys $port_registers]
    lassign [spread $names] low mean high skew
    puts [format "stream port registers %d: min %.1f mean %.1f max %.1f ps, boundary latency %.0f +- %.0f ps" \
      [llength $names] $low $mean $high $boundary_target $boundary_tolerance]
    set outside 0
    foreach name $names {
      if {abs([dict get $arrivals $name] - $boundary_target) > $boundary_tolerance} {
        incr outside
      }
    }
    if {$outside} {
      fail "$outside stream port registers are clocked outside $boundary_target +- $boundary_tolerance ps"
    }
  }
} else {
  puts "stream port boundary latency is judged at the top"
}

puts "clock: [expr {$failed ? "FAIL" : "PASS"}] ($check_design, $check_corner, $check_mode)"
exit $failed
