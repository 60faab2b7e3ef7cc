source flow/lib.tcl

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tile_dir [env_or TILE_DIR build/eco/pnr/sdfec_tile]
set released [env_or RELEASED_DEF build/pnr/sdfec/6_final.def]

# The released top with the revised tile's abstract, saved as a database
# that sign-off can read. Nothing of the top is edited.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_dir/sdfec_tile.lef
read_def $released
write_db [env_or ASSEMBLED_ODB build/eco/pnr/sdfec/6_final.assembled.odb]
