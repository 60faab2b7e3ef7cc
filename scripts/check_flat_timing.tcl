source [file join [file dirname [info script]] check_load.tcl]

set figures_file [check_env CHECK_FIGURES]
set judge [check_env CHECK_JUDGE 1]

# worst setup and hold slack of each tile copy and of the rest, in ps
set worst {}
set unconstrained 0
# every pin with a timing check: register and memory inputs, clock gate enables and outputs
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "check: no timing endpoint"
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {!$check_flat} {
    set group $check_design
  } elseif {[regexp {^(u_tile\d+)/} $name -> tile]} {
    set group $tile
  } else {
    set group top
  }
  set constrained 0
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set constrained 1
    if {![dict exists $worst $group $check] || $slack < [dict get $worst $group $check]} {
      dict set worst $group $check $slack
    }
  }
  if {!$constrained} {
    incr unconstrained
  }
}
puts "$unconstrained of [llength $endpoints] endpoints have no timing check in this mode"

# each level's own figures, from its own run
set level_figures {}
if {[info exists ::env(CHECK_LEVEL_FIGURES)]} {
  foreach path [split $::env(CHECK_LEVEL_FIGURES)] {
    set handle [open [check_file $path]]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 0} {
        continue
      }
      if {[llength $line] != 6} {
        error "check: figures line not understood in $path: $line"
      }
      lassign $line design corner mode group setup hold
      if {$corner eq $check_corner && $mode eq $check_mode} {
        dict set level_figures $design [list $setup $hold]
      }
    }
    close $handle
  }
}

set handle [open $figures_file w]
set failed 0
puts [format "%-12s %10s %10s %12s %12s" group setup hold "own setup" "own hold"]
foreach group [lsort -dictionary [dict keys $worst]] {
  set setup [expr {[dict exists $worst $group setup] ? [dict get $worst $group setup] : "-"}]
  set hold [expr {[dict exists $worst $group hold] ? [dict get $worst $group hold] : "-"}]
  puts $handle [list $check_design $check_corner $check_mode $group $setup $hold]
  set level [expr {[string match u_tile* $group] ? $check_tile_cell : $group eq "top" ? $check_top_cell : ""}]
  set own {- -}
  if {[dict exists $level_figures $level]} {
    set own [dict get $level_figures $level]
  }
  set row [list $setup $hold {*}$own]
  puts [format "%-12s %10s %10s %12s %12s" $group {*}[lmap value $row {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
  }]]
  foreach value [list $setup $hold] {
    if {[string is double -strict $value] && $value < 0.0} {
      set failed 1
    }
  }
}
close $handle

# paths that start at the ports named, such as the scan inputs that cross the die into a tile
if {[info exists ::env(CHECK_FROM_PORTS)]} {
  set ports [get_ports $::env(CHECK_FROM_PORTS)]
  if {[llength $ports] == 0} {
    error "check: no port matches $::env(CHECK_FROM_PORTS)"
  }
  # The timer drops a false path whole, so a cut setup shows as no path at
  # all. It is taken as cut only in the modes named, and only where the same
  # port's hold path is timed, which shows that the path is there.
  set setup_cut [expr {$check_mode in [split [check_env CHECK_FROM_SETUP_CUT none]]}]
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set found {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
      if {$path eq ""} {
        lappend found {}
      } else {
        lappend found [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
      }
    }
    lassign $found setup hold
    if {[llength $hold] == 0} {
      puts "flat timing: no hold path from $port"
      set failed 1
    } elseif {$setup_cut && [llength $setup] == 0} {
      puts [format "from %-12s setup      cut (false path in %s), hold %8s ps at %s" $port $check_mode {*}$hold]
    } elseif {$setup_cut} {
      puts "flat timing: setup from $port is timed, though $check_mode mode should cut it"
      set failed 1
    } elseif {[llength $setup] == 0} {
      puts "flat timing: no setup path from $port"
      set failed 1
    } else {
      puts [format "from %-12s setup %8s ps at %s, hold %8s ps at %s" $port {*}$setup {*}$hold]
    }
  }
}
report_tns -max
report_worst_slack -max
report_worst_slack -min

if {!$judge} {
  puts "flat timing: figures of $check_design written to $figures_file"
  exit 0
}
puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}] ($check_corner, $check_mode, parasitics $check_parasitics)"
exit $failed
