name,figure,value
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
