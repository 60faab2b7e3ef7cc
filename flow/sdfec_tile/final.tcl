set ::env(FROM_STAGE) 5_3_eco
source flow/sdfec_tile/setup.tcl

# the database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v

# Timed from the router's own extraction. The views and checks read the
# extraction that sign-off makes, written to 6_final.spef by extract.tcl.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.router.spef
read_spef $out_dir/6_final.router.spef
report_stage 6_final
report_clock_latency -clock clk > $out_dir/reports/6_final.clock.rpt
report_clock_skew >> $out_dir/reports/6_final.clock.rpt
report_wire_length -net * -summary > $out_dir/reports/6_final.wire_length.rpt
