source flow/lib.tcl

set step [env_or ROUTE_STEP global]
set ::env(FROM_STAGE) [dict get {global 4_1_cts detail 5_1_grt} $step]
source flow/sdfec/setup.tcl
source flow/padding.tcl
source flow/clock_layers.tcl

switch $step {
  global {
    rule_clock_trunks {clk ring_clk} $clock_layers $trunk_widths $tile_cell
    set_global_routing_layer_adjustment * [env_or ROUTE_ADJUSTMENT 0.25]
    global_route -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
    estimate_parasitics -global_routing
    report_stage 5_1_grt_before_repair

    # repair on the global routes, then the routes follow the moved cells
    repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]
    repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
    # hold buffers on wide nets can leave slow edges
    repair_design -slew_margin 10
    # The slew buffers can land on a port path that has little to spare (the
    # 1.1 GHz grade's scan inputs into the east tiles), and the repair on
    # extracted routes leaves an end that far behind as it is.
    if {[env_or SETUP_AFTER_SLEW 0]} {
      repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]
    }
    detailed_placement
    check_placement -verbose
    global_route -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
    estimate_parasitics -global_routing
    report_stage 5_1_grt

    # Fill and decap go in before detailed routing, since cells added after
    # it can break the spacing to wires drawn beside them.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage 5_1_grt
    report_wire_length -net * -summary > $out_dir/reports/5_1_grt.wire_length.rpt
  }
  detail {
    detailed_route -output_drc $out_dir/reports/5_2_route.drc.rpt -verbose 1
    save_stage 5_2_route
    check_antennas -report_file $out_dir/reports/5_2_route.antenna.rpt
  }
}
