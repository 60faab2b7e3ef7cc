source flow/lib.tcl

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [env_or PICTURE_LEFS "$platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_128x64.lef"]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def_file

# cells and macros, and the wires of a routed layout where asked
set options [list -resolution [env_or PICTURE_RESOLUTION 0.15] \
  -display_option [list Layers/* [env_or PICTURE_WIRES false]] -display_option {Instances/* true}]
# the supply grid would hide the signal wires
foreach nets {Nets/Power Nets/Ground} {
  lappend options -display_option [list $nets false]
}
set area [env_or PICTURE_AREA ""]
if {$area ne ""} {
  lappend options -area $area
}
save_image {*}$options $image
