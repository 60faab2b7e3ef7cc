source flow/lib.tcl

set design [env_or LEVEL sdfec_tile]
set out_dir [env_or LAYOUT_DIR build/pnr/$design]

read_db $out_dir/[env_or STAGE 3_4_place].odb
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
