source flow/lib.tcl

set design [env_or LEVEL sdfec_tile]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set tile_cell [env_or TILE_CELL sdfec_tile]
set tile_dir [env_or TILE_DIR build/pnr/$tile_cell]
set_thread_count [env_or PNR_THREADS 4]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set netlist $out_dir/6_final.v
set vts [netlist_vts $netlist]
foreach vt $vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq $tile_cell} {
  set macro_libs {}
  foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  }
} else {
  read_lef $tile_dir/$tile_cell.lef
  set macro_libs [list $tile_dir/${tile_cell}_ff.lib]
}
read_def $out_dir/6_final.def

# The clock trunks are wider than the least width, the only one that the
# extraction rules hold, and the router's own extraction reads them with up
# to 12 ps more hold than sign-off. This extraction, with the kit's via
# resistances that the LEF lacks, is the one that sign-off makes.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# hold at FF alone, with scan enable and test mode free as in the flow
read_kit_liberty $vts $macro_libs {ff FF}
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$design.func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
# port budgets count from the mean arrival, which needs the wires in place
read_spef $out_dir/6_final.spef

set hold [sta::worst_slack -min]
set report $out_dir/reports/6_final.hold.rpt
set handle [open $report w]
puts $handle [format "hold worst slack %.1f ps at FF, on sign-off's extraction" $hold]
close $handle
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [format "6_final      hold %.1f at FF on sign-off's extraction" $hold]
