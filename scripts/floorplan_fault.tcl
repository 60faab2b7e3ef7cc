set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

# turn the first channel memory in place, pins away from its street
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_chan[^0-9]{0,3}0(?![0-9])} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    incr turned
  }
}
if {$turned != 1} {
  puts "floorplan fault: found $turned first channel memories"
  exit 1
}
write_def $::env(FAULT_DEF)
