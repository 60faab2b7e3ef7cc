source [file join [file dirname [info script]] handoff_load.tcl]

# Worst slack of the paths through the ports, where the budgets differ from
# one SDC to another. Paths from no clock (the resets, bounded by
# set_max_delay) would hide the budgets, so they are left out.
proc port_slack {direction delay} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {$direction eq "from"} {
    set candidates [all_inputs]
  } else {
    set candidates [all_outputs]
  }
  set ports {}
  foreach port $candidates {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 500 -endpoint_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

set figures [list sdc $handoff_mode $handoff_corner [handoff_env HANDOFF_SDC_ROLE] $handoff_sdc \
  setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]] \
  tns [format %.3f [sta::total_negative_slack -max]] \
  input_setup [port_slack from max] input_hold [port_slack from min] \
  output_setup [port_slack to max] output_hold [port_slack to min]]
set handle [open [handoff_env HANDOFF_SLACKS] w]
puts $handle $figures
close $handle
puts "handoff sdc: $figures"
