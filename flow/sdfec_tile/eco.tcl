source flow/lib.tcl

set ::env(FROM_STAGE) 5_2_route
source flow/sdfec_tile/setup.tcl
source flow/padding.tcl
source flow/clock_layers.tcl

# Extracted wires leave a few slow edges and hold ends that the estimates
# missed. The fill makes way for the repair and comes back after it, and a
# last route mends what the fill touches.
remove_fillers
repair_on_routes [env_or SETUP_MARGIN 10] [env_or ROUTED_HOLD_MARGIN 5]
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out_dir/reports/5_3_eco.drc.rpt -verbose 1
route_until_clean $out_dir/reports/5_3_eco.drc.rpt
reroute_trunk_detours {clk ring_clk} $clock_layers {} 0.9 $out_dir/reports/5_3_eco.drc.rpt
route_until_clean $out_dir/reports/5_3_eco.drc.rpt
save_stage 5_3_eco
