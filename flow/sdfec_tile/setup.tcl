source flow/lib.tcl

# the level's cell: a derivative block gives its own (DESIGN)
set design [env_or DESIGN sdfec_tile]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set netlist [env_or NETLIST build/synth/$design/synth.v]
set sdc_file [env_or SDC constraints/$design.func.sdc]
set threads [env_or PNR_THREADS 4]

set_thread_count $threads

set memory_masters {fakeram_256x64 fakeregfile_128x64}
set memory_libs {}
foreach master $memory_masters {
  lappend memory_libs $platform_dir/lib/NLDM/$master.lib
}
set cell_vts [netlist_vts $netlist]

# libraries
read_kit_liberty $cell_vts $memory_libs

# design
set stage [env_or FROM_STAGE ""]
if {$stage eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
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

# wires and layers
source $platform_dir/setRC.tcl
# estimates foretell the extraction from its rules, clock trunks by their layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set routing_layers M2-M6
set clock_layers M5-M6
set trunk_widths {M5 0.12 M6 0.16}
if {$stage ne ""} {
  set_routing_layers -signal $routing_layers
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* SDFL*}

# scan
set scan_keep {{\.meta(\\?\[|\$)}}
set scan_chains {
  {clk      scan_in[0] scan_out[0]}
  {ring_clk scan_in[1] scan_out[1]}
}

# placement
set place_density 0.65

# fill and decap, in every flavour that the rows hold
set fill_cells {}
foreach vt $cell_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
