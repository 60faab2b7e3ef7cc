source flow/lib.tcl

set design sdfec
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set netlist [env_or NETLIST build/synth/$design/synth.v]
set sdc_file [env_or SDC constraints/$design.func.sdc]
set tile_lef [env_or TILE_LEF build/pnr/sdfec_tile/sdfec_tile.lef]
set threads [env_or PNR_THREADS 4]

set_thread_count $threads

set cell_vts [netlist_vts $netlist]

# libraries, and the tile's view of each corner from its placed layout
read_kit_liberty $cell_vts {}
set tile_dir [file dirname $tile_lef]
read_liberty -corner ss $tile_dir/sdfec_tile_ss.lib
read_liberty -corner ff $tile_dir/sdfec_tile_ff.lib

# design
set stage [env_or FROM_STAGE ""]
if {$stage eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $tile_lef
  read_verilog $netlist
  link_design $design
} else {
  read_db $out_dir/$stage.odb
}
read_sdc $sdc_file

# wires and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set routing_layers M2-M7
set clock_layers M6-M7
if {$stage ne ""} {
  set_routing_layers -signal $routing_layers
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* SDFL*}

# scan: eight core chains, each on to its tile, and the ring chain through the tiles
set scan_keep {{\.meta(\\?\[|\$)}}
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list clk scan_in\[$chain\] scan_out\[$chain\]]
}
lappend scan_chains {ring_clk scan_in[8] scan_out[8]}

# placement
set place_density 0.55
