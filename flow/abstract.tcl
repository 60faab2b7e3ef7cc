source flow/lib.tcl

set design [env_or LEVEL sdfec_tile]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]
set lef_file [env_or ABSTRACT_LEF $out_dir/$design.lef]

read_db $out_dir/[env_or STAGE 3_4_place].odb
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file

# tracks that the block holds free by routing obstructions stay open in the abstract
if {[llength [[ord::get_db_block] getObstructions]] > 0} {
  source flow/abstract_tracks.tcl
  open_reserved_tracks $lef_file
}
