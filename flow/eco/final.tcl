source flow/lib.tcl

set ::env(FROM_STAGE) 6_3_splice
source flow/sdfec_tile/setup.tcl

global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.router.spef
read_spef $out_dir/6_final.router.spef
report_stage 6_final
report_clock_latency -clock clk > $out_dir/reports/6_final.clock.rpt
report_clock_skew >> $out_dir/reports/6_final.clock.rpt
