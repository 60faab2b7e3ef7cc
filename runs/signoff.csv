name,figure,value
sdfec,bench_coded_symbols_per_kcycle,3914
sdfec,bench_frame_cycles,7524
sdfec,cell_area_um2,1225.9
sdfec,core_area_um2,117707
sdfec,die_area_um2,118453
sdfec,excepted_endpoints,749
sdfec,exceptions,11
sdfec,hold_slack_ns,0.018578
sdfec,max_delays_ns,1
sdfec,period_ns,1
sdfec,power_mw,739.589
sdfec,setup_slack_ns,0.04649
sdfec,synth_cells,4851
sdfec,timed_endpoints,8809
sdfec,wire_length_um,98941.6
sdfec8,bench_coded_symbols_per_kcycle,3914
sdfec8,bench_frame_cycles,7524
sdfec8,cell_area_um2,1171.81
sdfec8,core_area_um2,138493
sdfec8,die_area_um2,139302
sdfec8,excepted_endpoints,758
sdfec8,exceptions,12
sdfec8,hold_slack_ns,0.018183
sdfec8,max_delays_ns,1
sdfec8,period_ns,1
sdfec8,power_mw,750.84
sdfec8,setup_slack_ns,0.087043
sdfec8,synth_cells,4851
sdfec8,timed_endpoints,8828
sdfec8,wire_length_um,107062
sdfec8_eco2,bench_coded_symbols_per_kcycle,3914
sdfec8_eco2,bench_frame_cycles,7524
sdfec8_eco2,cell_area_um2,1171.81
sdfec8_eco2,core_area_um2,138493
sdfec8_eco2,die_area_um2,139302
sdfec8_eco2,excepted_endpoints,758
sdfec8_eco2,exceptions,12
sdfec8_eco2,hold_slack_ns,0.018183
sdfec8_eco2,max_delays_ns,1
sdfec8_eco2,period_ns,1
sdfec8_eco2,power_mw,750.844
sdfec8_eco2,setup_slack_ns,0.087043
sdfec8_eco2,synth_cells,4851
sdfec8_eco2,timed_endpoints,8828
sdfec8_eco2,wire_length_um,107062
sdfec8_tile,bench_coded_symbols_per_kcycle,3914
sdfec8_tile,bench_frame_cycles,7524
sdfec8_tile,cell_area_um2,5075.9
sdfec8_tile,core_area_um2,14599.3
sdfec8_tile,die_area_um2,14868.8
sdfec8_tile,excepted_endpoints,912
sdfec8_tile,exceptions,12
sdfec8_tile,hold_slack_ns,0.009869
sdfec8_tile,max_delays_ns,1
sdfec8_tile,period_ns,1
sdfec8_tile,power_mw,93.3212
sdfec8_tile,setup_slack_ns,0.119451
sdfec8_tile,synth_cells,30869
sdfec8_tile,timed_endpoints,30340
sdfec8_tile,wire_length_um,234330
sdfec8_tile_eco2,bench_coded_symbols_per_kcycle,3914
sdfec8_tile_eco2,bench_frame_cycles,7524
sdfec8_tile_eco2,cell_area_um2,5075.9
sdfec8_tile_eco2,core_area_um2,14599.3
sdfec8_tile_eco2,die_area_um2,14868.8
sdfec8_tile_eco2,excepted_endpoints,912
sdfec8_tile_eco2,exceptions,12
sdfec8_tile_eco2,hold_slack_ns,0.009869
sdfec8_tile_eco2,max_delays_ns,1
sdfec8_tile_eco2,period_ns,1
sdfec8_tile_eco2,power_mw,93.3217
sdfec8_tile_eco2,setup_slack_ns,0.115881
sdfec8_tile_eco2,synth_cells,30827
sdfec8_tile_eco2,timed_endpoints,30342
sdfec8_tile_eco2,wire_length_um,234616
sdfec8lp,bench_coded_symbols_per_kcycle,3914
sdfec8lp,bench_frame_cycles,7524
sdfec8lp,cell_area_um2,1158.99
sdfec8lp,core_area_um2,138716
sdfec8lp,die_area_um2,139526
sdfec8lp,excepted_endpoints,758
sdfec8lp,exceptions,12
sdfec8lp,hold_slack_ns,0.018296
sdfec8lp,max_delays_ns,1
sdfec8lp,period_ns,1
sdfec8lp,power_mw,380.484
sdfec8lp,setup_slack_ns,0.133569
sdfec8lp,synth_cells,4850
sdfec8lp,timed_endpoints,8828
sdfec8lp,wire_length_um,108443
sdfec8lp_tile,bench_coded_symbols_per_kcycle,3914
sdfec8lp_tile,bench_frame_cycles,7524
sdfec8lp_tile,cell_area_um2,5134.52
sdfec8lp_tile,core_area_um2,14625
sdfec8lp_tile,die_area_um2,14894.8
sdfec8lp_tile,excepted_endpoints,916
sdfec8lp_tile,exceptions,12
sdfec8lp_tile,hold_slack_ns,0.009066
sdfec8lp_tile,logic_power_mw,8.38248
sdfec8lp_tile,max_delays_ns,1
sdfec8lp_tile,period_ns,1
sdfec8lp_tile,power_mw,47.0227
sdfec8lp_tile,setup_slack_ns,0.113903
sdfec8lp_tile,synth_cells,31003
sdfec8lp_tile,timed_endpoints,30458
sdfec8lp_tile,wire_length_um,241616
sdfec_1100,bench_coded_symbols_per_kcycle,3914
sdfec_1100,bench_frame_cycles,7524
sdfec_1100,cell_area_um2,1185.09
sdfec_1100,core_area_um2,117707
sdfec_1100,die_area_um2,118453
sdfec_1100,excepted_endpoints,749
sdfec_1100,exceptions,11
sdfec_1100,hold_slack_ns,0.019101
sdfec_1100,max_delays_ns,0.909
sdfec_1100,period_ns,0.909
sdfec_1100,power_mw,809.571
sdfec_1100,setup_slack_ns,0.030648
sdfec_1100,synth_cells,4876
sdfec_1100,timed_endpoints,8809
sdfec_1100,wire_length_um,98106.1
sdfec_eco1,bench_coded_symbols_per_kcycle,3914
sdfec_eco1,bench_frame_cycles,7524
sdfec_eco1,cell_area_um2,1225.9
sdfec_eco1,core_area_um2,117707
sdfec_eco1,die_area_um2,118453
sdfec_eco1,excepted_endpoints,749
sdfec_eco1,exceptions,11
sdfec_eco1,hold_slack_ns,0.018578
sdfec_eco1,max_delays_ns,1
sdfec_eco1,period_ns,1
sdfec_eco1,power_mw,739.604
sdfec_eco1,setup_slack_ns,0.046461
sdfec_eco1,synth_cells,4851
sdfec_eco1,timed_endpoints,8809
sdfec_eco1,wire_length_um,98941.6
sdfec_tile,bench_coded_symbols_per_kcycle,3914
sdfec_tile,bench_frame_cycles,7524
sdfec_tile,cell_area_um2,3766.23
sdfec_tile,core_area_um2,12222.9
sdfec_tile,die_area_um2,12469.9
sdfec_tile,excepted_endpoints,910
sdfec_tile,exceptions,11
sdfec_tile,hold_slack_ns,0.004528
sdfec_tile,max_delays_ns,1
sdfec_tile,period_ns,1
sdfec_tile,power_mw,91.9258
sdfec_tile,setup_slack_ns,0.112755
sdfec_tile,synth_cells,22092
sdfec_tile,timed_endpoints,26144
sdfec_tile,wire_length_um,179936
sdfec_tile_1100,bench_coded_symbols_per_kcycle,3914
sdfec_tile_1100,bench_frame_cycles,7524
sdfec_tile_1100,cell_area_um2,3755.25
sdfec_tile_1100,core_area_um2,12222.9
sdfec_tile_1100,die_area_um2,12469.9
sdfec_tile_1100,excepted_endpoints,910
sdfec_tile_1100,exceptions,11
sdfec_tile_1100,hold_slack_ns,0.007859
sdfec_tile_1100,max_delays_ns,0.909
sdfec_tile_1100,period_ns,0.909
sdfec_tile_1100,power_mw,100.619
sdfec_tile_1100,setup_slack_ns,0.063611
sdfec_tile_1100,synth_cells,22307
sdfec_tile_1100,timed_endpoints,26144
sdfec_tile_1100,wire_length_um,177127
sdfec_tile_eco1,bench_coded_symbols_per_kcycle,3914
sdfec_tile_eco1,bench_frame_cycles,7524
sdfec_tile_eco1,cell_area_um2,3771.66
sdfec_tile_eco1,core_area_um2,12222.9
sdfec_tile_eco1,die_area_um2,12469.9
sdfec_tile_eco1,excepted_endpoints,910
sdfec_tile_eco1,exceptions,11
sdfec_tile_eco1,hold_slack_ns,0.004528
sdfec_tile_eco1,max_delays_ns,1
sdfec_tile_eco1,period_ns,1
sdfec_tile_eco1,power_mw,91.9276
sdfec_tile_eco1,setup_slack_ns,0.076884
sdfec_tile_eco1,synth_cells,22166
sdfec_tile_eco1,timed_endpoints,26144
sdfec_tile_eco1,wire_length_um,181127
