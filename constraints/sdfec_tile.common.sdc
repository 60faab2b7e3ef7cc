# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
if {$mode eq "func"} {
  # in func mode scan shift is off and clock gates follow their enables
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # in shift mode scan shift is on and every clock gate is open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# loads and drivers
set_load 5 [all_outputs]
set_load 10 [get_ports {out_valid out_data[*] out_last}]
# Timing views are written with with_drivers set to 0, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists with_drivers] || $with_drivers} {
  source [file join [file dirname [info script]] sdfec_tile.drivers.sdc]
}

# on-chip variation, doubled on the memories, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets outside the tile, counted from the mean clock arrival. The
# stream and ring ports are registered on both sides of the tile edge, and
# each side has half the period: the mode's file gives that half as
# func_port_budget.
if {$mode eq "func"} {
  set stream_budget $func_port_budget
  set core_scan_budget $func_port_budget
} else {
  set stream_budget 5000
  set core_scan_budget 5000
}
set ring_budget 5000

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc set_budget {direction clock budget ports} {
  set_${direction}_delay {*}$clock -max $budget $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# load stream
set_budget input $core_clock $stream_budget [get_ports {in_valid in_data[*] in_last}]
set_budget output $core_clock $stream_budget [get_ports in_ready]

# unload stream
set_budget input $core_clock $stream_budget [get_ports out_ready]
set_budget output $core_clock $stream_budget [get_ports {out_valid out_data[*] out_last}]

# ring link
set_budget input $ring_clock $ring_budget [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_budget output $ring_clock $ring_budget [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# scan chains, 0 on clk and 1 on ring_clk
set_budget input $core_clock $core_scan_budget [get_ports {scan_in[0]}]
set_budget output $core_clock $core_scan_budget [get_ports {scan_out[0]}]
set_budget input $ring_clock $ring_budget [get_ports {scan_in[1]}]
set_budget output $ring_clock $ring_budget [get_ports {scan_out[1]}]
if {$mode eq "func"} {
  # With scan_en held at 0 in func mode the scan outputs carry no data, so
  # their paths are cut here and timed in shift mode alone.
  set_false_path -to [get_ports {scan_out[*]}]
}
# The eight-pattern derivative (cut_scan_inputs set by its mode files) also
# cuts the setup of the scan inputs' paths in func mode: with scan_en held at
# 0 no register captures a scan input there, and the shift mode times them.
# Hold stays timed, since the layout repairs hold on the func constraints and
# the short paths from a scan pin to its first flip-flop need that repair for
# shift at FF. A bench run drives random values on every scan input through
# a functional workload of the routed netlists and still matches the model.
# Timing views are written with with_scan_setup set to 1, so that a view
# keeps its setup arcs at the scan inputs for the level above in shift mode.
if {$mode eq "func" && [info exists cut_scan_inputs] && $cut_scan_inputs
    && !([info exists with_scan_setup] && $with_scan_setup)} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# resets
# Both resets assert asynchronously into the tile's synchronizers, so their
# paths are bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Because the two clocks have no phase relation, every path into the first
# stage of a synchronizer is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins {*u_sync*.meta*/D}]
# hold has no meaning between unrelated clocks
set_false_path -hold -to [get_pins {*u_sync*.meta*/D}]
# The ring node holds its packet bytes while the core side, behind the
# synchronized request, reads the address and write data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_ring_node.packet*/CLK}] -to [get_clocks clk]
# held data has no hold requirement across the crossing
set_false_path -hold -from [get_pins {u_ring_node.packet*/CLK}] -to [get_clocks clk]
# The core side holds its result while the ring side, behind the
# synchronized acknowledge, copies it into the packet.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_ring_node.result_*/CLK}] -to [get_clocks ring_clk]
# held data has no hold requirement across the crossing
set_false_path -hold -from [get_pins {u_ring_node.result_*/CLK}] -to [get_clocks ring_clk]
