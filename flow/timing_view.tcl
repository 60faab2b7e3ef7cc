source flow/lib.tcl

set design sdfec_tile
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set corner [env_or VIEW_CORNER ss]
set stage [env_or STAGE 6_final]

# one corner a session, so that the view holds only that corner's delays
set memory_libs {}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  lappend memory_libs $platform_dir/lib/NLDM/$master.lib
}
read_kit_liberty [netlist_vts $out_dir/$stage.v] $memory_libs [list $corner [string toupper $corner]]
read_db $out_dir/$stage.odb

# drivers at the ports would count into every arc of the view
set with_drivers 0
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

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
