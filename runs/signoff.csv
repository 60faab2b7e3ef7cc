name,figure,value
sdfec,bench_coded_symbols_per_kcycle,3914
sdfec,bench_frame_cycles,7524
sdfec,cell_area_um2,1144.76
sdfec,core_area_um2,127303
sdfec,die_area_um2,128078
sdfec,excepted_endpoints,749
sdfec,exceptions,11
sdfec,hold_slack_ns,0.019024
sdfec,max_delays_ns,1
sdfec,period_ns,1
sdfec,power_mw,738.46
sdfec,setup_slack_ns,0.102827
sdfec,synth_cells,4843
sdfec,timed_endpoints,8809
sdfec,wire_length_um,100453
sdfec_tile,bench_coded_symbols_per_kcycle,3914
sdfec_tile,bench_frame_cycles,7524
sdfec_tile,cell_area_um2,3724.13
sdfec_tile,core_area_um2,13318.7
sdfec_tile,die_area_um2,13576.8
sdfec_tile,excepted_endpoints,910
sdfec_tile,exceptions,11
sdfec_tile,hold_slack_ns,0.002597
sdfec_tile,max_delays_ns,1
sdfec_tile,period_ns,1
sdfec_tile,power_mw,91.7798
sdfec_tile,setup_slack_ns,0.151219
sdfec_tile,synth_cells,22092
sdfec_tile,timed_endpoints,26144
sdfec_tile,wire_length_um,172180
