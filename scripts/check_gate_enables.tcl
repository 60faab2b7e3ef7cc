source [file join [file dirname [info script]] check_load.tcl]

# the clock gates that the RTL instantiates, each behind its wrapper's u_icg
set expected [check_env CHECK_GATES]
set failed 0
set gates {}
set worst ""
set worst_slack 1e9
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set name [get_full_name $pin]
  if {![string match */u_icg/ENA $name] && ![string match *.u_icg/ENA $name]} {
    continue
  }
  lappend gates $name
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    puts "gate enables: $name has no timed path"
    set failed 1
    continue
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $name
    }
    if {$slack < 0} {
      puts [format "gate enables: %s misses its setup at the gate by %.1f ps" $name [expr {-$slack}]]
      set failed 1
    }
  }
}
if {[llength $gates] != $expected} {
  puts "gate enables: [llength $gates] instantiated gates found, $expected expected"
  set failed 1
}
if {$worst ne ""} {
  puts [format "gate enables: %d gates, worst setup slack %.1f ps at %s (%s, %s)" [llength $gates] $worst_slack \
    $worst $check_corner $check_mode]
}
puts "gate enables: [expr {$failed ? {FAIL} : {PASS}}] ($check_design, $check_corner, $check_mode)"
exit $failed
