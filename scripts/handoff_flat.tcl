# The views are written without the drivers of the constraints, so the
# block is timed here without them too.
set with_drivers 0
source [file join [file dirname [info script]] check_load.tcl]

set figures_file [check_env CHECK_FIGURES]
set handle [open $figures_file w]
puts $handle "corner $check_corner"
puts $handle "mode $check_mode"
puts $handle "design $check_design"

proc record {args} {
  puts $::handle [join $args " "]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc port_pin {port} {
  return [sta::get_port_pin $port]
}

# minimum period, with the constraints' uncertainty as the views count it
with_output_to_variable text {report_clock_min_period}
foreach line [split $text \n] {
  if {[regexp {^(\S+) period_min = (\S+)} $line -> clock period]} {
    record period $clock $period
  }
}

# The views leave the clock uncertainty to the design that reads them.
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# held by case analysis in this mode
set timed_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set value [sta::pin_case_logic_value [port_pin $port]]
  if {$value in {0 1}} {
    record constant $name $value
  } else {
    lappend timed_inputs $port
  }
}

# An input that the constraints leave unclocked (the resets, bounded by
# set_max_delay) is timed against the clock of its registers, as the views
# do, with its hold still false.
set reclocked {}
foreach port $timed_inputs {
  set ends [find_timing_paths -from $port -path_delay max -unconstrained]
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  if {[clock_name [get_property $end startpoint_clock]] ne ""} {
    continue
  }
  set clock [clock_name [get_property $end endpoint_clock]]
  if {$clock eq ""} {
    record unclocked [get_full_name $port]
    continue
  }
  dict set reclocked [get_full_name $port] $clock
}
if {[dict size $reclocked]} {
  set ports [get_ports [dict keys $reclocked]]
  unset_path_exceptions -from $ports
  dict for {name clock} $reclocked {
    set_input_delay 0 -clock $clock [get_ports $name]
    record reclocked $name $clock
  }
  set_false_path -hold -from $ports
}

# Inputs: setup and hold constraints against the clock pin. The worst path
# from the port names its capture clock; the figures of each edge come from
# the port's own slack and arrival, counted from the port.
proc input_figures {port} {
  set name [get_full_name $port]
  set pin [port_pin $port]
  set clocks {}
  set lines {}
  set crossing 0
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 4] {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    dict lappend clocks $check $capture
    if {$launch ne $capture} {
      lappend lines [list crossing $name $launch $capture $check [get_full_name [get_property $end endpoint]]]
      set crossing 1
    }
  }
  if {[dict size $clocks] == 0} {
    return [list [list untimed $name]]
  }
  # the port's own slack would mix the clocks
  if {$crossing} {
    return $lines
  }
  dict for {check names} $clocks {
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
      lappend lines [list crossing $name [join $names ,] [join $names ,] $check several]
      continue
    }
    set clock [lindex $names 0]
    foreach edge {rise fall} {
      if {$check eq "setup"} {
        set slack [get_property $pin slack_max_$edge]
        set arrival [get_property $pin arrival_max_$edge]
        set value [expr {[get_property [get_clocks $clock] period] - $slack - $arrival}]
      } else {
        set slack [get_property $pin slack_min_$edge]
        set arrival [get_property $pin arrival_min_$edge]
        set value [expr {$arrival - $slack}]
      }
      if {[string is double -strict $value] && abs($slack) < 1e20} {
        lappend lines [list $check $name $clock $edge [format %.3f $value]]
      }
    }
  }
  return $lines
}

# An input whose setup the constraints cut (the scan inputs in the
# derivative's func mode) keeps its setup arc in the views, which are written
# without that cut (with_scan_setup), so it is measured without it, as the
# scan outputs are.
set cut_inputs {}
foreach port $timed_inputs {
  set lines [input_figures $port]
  set checks [lmap line $lines {lindex $line 0}]
  if {"hold" in $checks && "setup" ni $checks && "crossing" ni $checks} {
    lappend cut_inputs $port
  }
  foreach line $lines {
    record {*}$line
  }
}
if {[llength $cut_inputs]} {
  unset_path_exceptions -setup -from $cut_inputs
  foreach port $cut_inputs {
    set lines [lsearch -all -inline -index 0 [input_figures $port] setup]
    if {[llength $lines] == 0} {
      record untimed [get_full_name $port]
    } else {
      record uncut [get_full_name $port]
    }
    foreach line $lines {
      record {*}$line
    }
  }
}

# The views give delays without the constraints' derates, which the design
# that reads them applies to every cell, and give setup and hold with them.
unset_timing_derate

# Outputs: clock to output, latest and earliest, at the port's own load.
# The views leave out exceptions that end at a port (scan_out in func
# mode), so an output that they cut is measured without them.
proc output_figures {port} {
  set name [get_full_name $port]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  set lines {}
  foreach edge {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 4 -unconstrained] {
      set delay [$end min_max]
      set launch [clock_name [get_property $end startpoint_clock]]
      if {$launch eq ""} {
        lappend lines [list unclocked_output $name $edge $delay [get_full_name [get_property $end startpoint]]]
        continue
      }
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set key $delay,$launch
      if {![dict exists $worst $key]
          || ($delay eq "max" && $arrival > [lindex [dict get $worst $key] 0])
          || ($delay eq "min" && $arrival < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $arrival [get_full_name [get_property $end startpoint]]]
      }
    }
    foreach key [lsort [dict keys $worst]] {
      lassign [split $key ,] delay clock
      lassign [dict get $worst $key] value startpoint
      lappend lines [list output $name $clock $edge $delay [format %.3f $value] [format %.3f $load] $startpoint]
    }
  }
  return $lines
}

set cut_outputs {}
foreach port [all_outputs] {
  set lines [output_figures $port]
  if {[llength $lines] == 0} {
    lappend cut_outputs $port
  }
  foreach line $lines {
    record {*}$line
  }
}
if {[llength $cut_outputs]} {
  unset_path_exceptions -to $cut_outputs
  foreach port $cut_outputs {
    set lines [output_figures $port]
    if {[llength $lines] == 0} {
      record untimed [get_full_name $port]
    } else {
      record uncut [get_full_name $port]
    }
    foreach line $lines {
      record {*}$line
    }
  }
}

# insertion from each clock pin to its registers and memories, latest and earliest
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  set extremes {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    foreach {edge delay property offset} [list rise max arrival_max_rise 0 rise min arrival_min_rise 0 \
        fall max arrival_max_fall $half fall min arrival_min_fall $half] {
      set value [expr {[get_property $pin $property] - $offset}]
      set key $edge,$delay
      if {![dict exists $extremes $key]
          || ($delay eq "max" && $value > [dict get $extremes $key])
          || ($delay eq "min" && $value < [dict get $extremes $key])} {
        dict set extremes $key $value
      }
    }
  }
  dict for {key value} $extremes {
    lassign [split $key ,] edge delay
    record insertion $name $edge $delay [format %.3f $value]
  }
}

close $handle
puts "flat figures: $check_design, $check_corner, written to $figures_file"
