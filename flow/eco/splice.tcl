source flow/lib.tcl

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/eco/pnr/sdfec_tile]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $out_dir/6_3_splice.def
write_db $out_dir/6_3_splice.odb
