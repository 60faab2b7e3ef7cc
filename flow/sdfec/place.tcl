source flow/lib.tcl

set step [env_or PLACE_STEP global]
set ::env(FROM_STAGE) [dict get {global 2_pdn stitch 3_1_global repair 3_2_stitch detail 3_3_repair} $step]
source flow/sdfec/setup.tcl
source flow/padding.tcl

switch $step {
  global {
    global_placement -timing_driven -routability_driven -density $place_density
    save_stage 3_1_global
  }
  stitch {
    # spare cells, whose flops the chains then take in (SPARES)
    if {[env_or SPARES 0]} {
      source flow/spares.tcl
      insert_spares [top_spare_regions]
    }
    source flow/scan_stitch.tcl
    save_stage 3_2_stitch
  }
  repair {
    # every port that switches meets a buffer of its own
    buffer_ports
    estimate_parasitics -placement
    repair_design
    report_stage 3_3_repair
    save_stage 3_3_repair
  }
  detail {
    detailed_placement
    # each output's buffer beside its pin, where the views expect it
    source flow/port_buffers.tcl
    place_output_buffers
    optimize_mirroring
    improve_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 3_4_place
    save_stage 3_4_place
    write_verilog -remove_cells {TAPCELL*} $out_dir/3_4_place.v
    report_congestion 3_4_place
  }
}
