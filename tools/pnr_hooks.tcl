proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc repair_on_routes {setup_margin hold_margin} {
  global platform_dir
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
}
