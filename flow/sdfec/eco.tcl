source flow/lib.tcl

set ::env(FROM_STAGE) 5_2_route
source flow/sdfec/setup.tcl
source flow/padding.tcl
source flow/clock_layers.tcl

# Extracted wires leave a few slow edges and hold ends that the estimates
# missed. The fill makes way for the repair and comes back after it, and a
# last route mends what the fill touches.
remove_fillers
# Read flat, the port budgets count from the mean of all registers, the
# tiles' included, about 10 ps before the top's own; the top keeps that much
# more hold. The router's extraction reads the paths that end on the clock
# trunk's far side about 10 ps faster than sign-off (scan_in[3] into u_tile3
# at +16.6 ps against +7.1 ps), so setup keeps that much more too.
repair_on_routes [env_or SETUP_MARGIN 25] [env_or ROUTED_HOLD_MARGIN 15]
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out_dir/reports/5_3_eco.drc.rpt -verbose 1
route_until_clean $out_dir/reports/5_3_eco.drc.rpt
reroute_trunk_detours {clk ring_clk} $clock_layers $tile_cell 0.9 $out_dir/reports/5_3_eco.drc.rpt
route_until_clean $out_dir/reports/5_3_eco.drc.rpt
save_stage 5_3_eco
