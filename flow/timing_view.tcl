source flow/lib.tcl

set design [env_or LEVEL sdfec_tile]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set view_dir [env_or VIEW_DIR $out_dir]
set corner [env_or VIEW_CORNER ss]
set stage [env_or STAGE 6_final]

# macros by their own views: the memories in a tile, the tile's view of the same corner at the top
set tile_cell [env_or TILE_CELL sdfec_tile]
if {$design eq $tile_cell} {
  set macro_libs {}
  foreach master {fakeram_256x64 fakeregfile_128x64} {
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  }
} else {
  set macro_libs [list [env_or TILE_VIEW_DIR build/pnr/$tile_cell]/${tile_cell}_$corner.lib]
}

# one corner a session, so that the view holds only that corner's delays
read_kit_liberty [netlist_vts $out_dir/$stage.v] $macro_libs [list $corner [string toupper $corner]]
read_db $out_dir/$stage.odb

# drivers at the ports would count into every arc of the view
set with_drivers 0
# and the scan inputs keep their setup arcs for the level above in shift mode
set with_scan_setup 1
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc [env_or SDC constraints/$design.func.sdc]
source $platform_dir/setRC.tcl
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
