source flow/lib.tcl

# the level's cell and the tile's: a derivative block gives its own (DESIGN, TILE_CELL)
set design [env_or DESIGN sdfec]
set tile_cell [env_or TILE_CELL sdfec_tile]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set netlist [env_or NETLIST build/synth/$design/synth.v]
set sdc_file [env_or SDC constraints/$design.func.sdc]
set tile_lef [env_or TILE_LEF build/pnr/$tile_cell/$tile_cell.lef]
set threads [env_or PNR_THREADS 4]

set_thread_count $threads

set cell_vts [netlist_vts $netlist]

# libraries, and the tile's view of each corner from its routed layout
read_kit_liberty $cell_vts {}
set tile_dir [file dirname $tile_lef]
read_liberty -corner ss $tile_dir/${tile_cell}_ss.lib
read_liberty -corner ff $tile_dir/${tile_cell}_ff.lib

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

# port budgets follow the tree once it stands
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  # Scan enable and test mode are left free from the tree on, so that one
  # pass times func paths and the chains alike and hold repair sees both.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# A grade may keep the scan-enable tree as scan stitching builds it
# (KEEP_SCAN_ENABLE_TREE): its nets are then neither merged by taking out a
# buffer nor buffered again, and repair may only size its buffers.
if {[env_or KEEP_SCAN_ENABLE_TREE 0]} {
  set kept_nets [get_nets -quiet scan_en_*]
  if {[llength $kept_nets] > 0} {
    set_dont_touch $kept_nets
  }
}

# wires and layers
source $platform_dir/setRC.tcl
# estimates foretell the extraction from its rules, clock trunks by their layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
# the platform gives the supply layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set routing_layers M2-M7
set clock_layers M6-M7
# Along the spine the M6 trunk crosses the grid's via stacks at every M7
# strap and row, between which only a wire of the least width passes.
set trunk_widths {}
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

# fill and decap, in every flavour that the rows hold
set fill_cells {}
foreach vt $cell_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
