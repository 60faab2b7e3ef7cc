source flow/lib.tcl

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tile_lef [env_or TILE_LEF build/eco2/pnr/sdfec8_tile/sdfec8_tile.lef]
set released [env_or RELEASED_DEF build/sdfec8/pnr/sdfec8/6_final.def]

# The released top with the revised tile's abstract, saved as a database
# that sign-off can read. Nothing of the top is edited.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_lef
read_def $released
write_db [env_or ASSEMBLED_ODB build/eco2/pnr/sdfec8/6_final.assembled.odb]
