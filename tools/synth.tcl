set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries, memories last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# sources
set boxes {}
foreach module $env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

# registers keep their names and values, so checks can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis aims 5% beyond the layout's derate, since placement and the
# clock tree lose more than the estimate allows for.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# Inferred clock gates come with their test enable tied low. They are wired
# to test_mode, as the instantiated gates are, so that every gate opens in
# shift mode, and a tie cell left without a load is dropped.
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
set gate_pattern {(ICGx1_ASAP7_75t_R clockgate\$_\d+ \([^;]*?\.SE\()([^)]*)\)}
set tied {}
foreach {match head net} [regexp -all -inline $gate_pattern $netlist] {
  lappend tied $net
}
regsub -all $gate_pattern $netlist {\1test_mode)} netlist
foreach net [lsort -unique $tied] {
  if {[llength [regexp -all -inline "\\($net\\)" $netlist]] == 1} {
    regsub "\n  TIE(LO|HI)x1_ASAP7_75t_\\w+ \\S+ \\(\\s*\\.\[LH\]\\($net\\)\\s*\\);" $netlist {} netlist
    regsub "\n  wire $net;" $netlist {} netlist
  }
}
if {[regexp {ICGx1_ASAP7_75t_R \S+\s+\([^;]*?\.SE\((?!test_mode\))} $netlist]} {
  error "a clock gate's test enable is not on test_mode"
}
set handle [open $out/synth.v w]
puts -nonewline $handle $netlist
close $handle

# reports, at the sign-off derate
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/paths.txt

set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [llength [get_cells *]]
set report [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
