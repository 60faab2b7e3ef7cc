# The level is loaded from its routed DEF in openroad, as sign-off loads it,
# because the database marks the memories and the tiles as blocks and the SDC
# helper then takes the same reference register as sign-off, never a memory.
set handoff_keep_case 1
source [file join [file dirname [info script]] .. scripts handoff_load.tcl]

set sdc_out [handoff_env SDC_OUT]
file mkdir [file dirname $sdc_out]
write_sdc -digits 4 $sdc_out
set handle [open $sdc_out]
set text [read $handle]
close $handle

# Port budgets count from the reference register's clock arrival. Each is
# written from the level's own clock port instead, with that arrival added to
# an input delay and taken from an output delay, late for -max and early for
# -min, as the timer takes it.
proc clock_arrival {clock pin delay} {
  if {![dict exists $::clock_pins $clock]} {
    dict set ::clock_pins $clock [lmap register [all_registers -clock $clock -clock_pins] {get_full_name $register}]
  }
  if {[get_full_name $pin] ni [dict get $::clock_pins $clock]} {
    error "standalone sdc: reference pin [get_full_name $pin] is no register clock pin of $clock"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {[get_property $pin arrival_${delay}_rise] - $edge}]
}

set clock_pins {}
set lines {}
set moved 0
set references {}
foreach line [split $text \n] {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> command direction value before pin after]} {
    if {[string match *-reference_pin* $line]} {
      error "standalone sdc: reference pin not read in: $line"
    }
    lappend lines $line
    continue
  }
  set words "$before$after"
  if {[string match *-clock_fall* $words] || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $words -> clock]} {
    error "standalone sdc: no rising clock in: $line"
  }
  if {[regexp { -(max|min) } " $words " -> bound]} {
    set delays [list $bound]
  } else {
    set delays {max min}
  }
  foreach delay $delays {
    set arrival [clock_arrival $clock [get_pins $pin] $delay]
    set shifted [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set rest [string trim [regsub -all {\s+} $words " "]]
    if {[llength $delays] > 1} {
      set rest "-$delay $rest"
    }
    lappend lines "$command [format %.4f $shifted] $rest"
    dict set references $clock,$delay "$pin [format %.3f $arrival]"
  }
  incr moved
}
set text [join $lines \n]

set handle [open $sdc_out w]
puts -nonewline $handle $text
close $handle
puts "standalone sdc: $sdc_out, $moved port delays from the clock port"
dict for {key reference} $references {
  puts "standalone sdc: [split $key ,] arrival at [lindex $reference 0]: [lindex $reference 1]"
}
