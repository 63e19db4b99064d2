name,figure,value
kimbolton,bench_dwell_cycles,256
kimbolton,bench_loop_cycles,92
kimbolton,cell_area_um2,228990
kimbolton,core_area_um2,1.93967e+06
kimbolton,die_area_um2,4.35373e+06
kimbolton,excepted_endpoints,1340
kimbolton,exceptions,23
kimbolton,hold_slack_ns,0.092771
kimbolton,max_delays_ns,7.2727
kimbolton,multicycles,3
kimbolton,period_ns,7.2727
kimbolton,power_mw,63.0089
kimbolton,setup_slack_ns,0.157918
kimbolton,synth_cells,10526
kimbolton,timed_endpoints,17138
kimbolton,wire_length_um,1.58818e+06
lane_pair,bench_dwell_cycles,256
lane_pair,bench_loop_cycles,92
lane_pair,cell_area_um2,260290
lane_pair,core_area_um2,543921
lane_pair,die_area_um2,553247
lane_pair,excepted_endpoints,0
lane_pair,exceptions,3
lane_pair,hold_slack_ns,0.002453
lane_pair,period_ns,7.2727
lane_pair,power_mw,15.7467
lane_pair,setup_slack_ns,0.209105
lane_pair,synth_cells,14011
lane_pair,timed_endpoints,13794
lane_pair,wire_length_um,1.01049e+06
