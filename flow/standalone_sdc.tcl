source flow/lib.tcl

set design [env_or LEVEL sdfec_tile]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set mode [env_or SDC_MODE func]
set sdc_out [env_or SDC_OUT $out_dir/$design.$mode.sdc]
set stage [env_or STAGE 6_final]

# every timing corner at once, so that the port budgets take the one
# reference register that is nearest the mean at all of them
set corners {ss SS tt TT ff FF}
if {$design eq "sdfec_tile"} {
  set macro_libs {}
  foreach master {fakeram_256x64 fakeregfile_128x64} {
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  }
  read_kit_liberty [netlist_vts $out_dir/$stage.v] $macro_libs $corners
} else {
  read_kit_liberty [netlist_vts $out_dir/$stage.v] {} $corners
  set tile_views [env_or TILE_VIEW_DIR build/pnr/sdfec_tile]
  foreach {corner tag} $corners {
    read_liberty -corner $corner $tile_views/sdfec_tile_$corner.lib
  }
}
read_db $out_dir/$stage.odb
source $platform_dir/setRC.tcl
read_spef $out_dir/$stage.spef

# as signed off: the tree built, drivers at the ports
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

file mkdir [file dirname $sdc_out]
write_sdc -digits 4 $sdc_out

# The writer names the slow corner's library in every driving cell, which
# a session of another corner does not hold, so the cell goes by name alone.
set handle [open $sdc_out]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set handle [open $sdc_out w]
puts -nonewline $handle $text
close $handle
puts "standalone sdc: $sdc_out, $count driving cells by name alone"
