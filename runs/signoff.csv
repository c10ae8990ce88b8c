name,figure,value
cesme_stc,bench_beats_per_cycle,0.9956
cesme_stc,bench_cycles,4114
cesme_stc,cell_area_um2,1701.17
cesme_stc,core_area_um2,68683.9
cesme_stc,die_area_um2,70369.8
cesme_stc,excepted_endpoints,5
cesme_stc,exceptions,6
cesme_stc,hold_slack_ns,0.012138
cesme_stc,max_delays_ns,0.445
cesme_stc,period_ns,0.889
cesme_stc,power_mw,83.0538
cesme_stc,setup_slack_ns,0.022494
cesme_stc,synth_cells,6116
cesme_stc,timed_endpoints,17886
cesme_stc,wire_length_um,98569.7
cesme_stc_lock,bench_beats_per_cycle,0.9956
cesme_stc_lock,bench_cycles,4114
cesme_stc_lock,cell_area_um2,1701.17
cesme_stc_lock,core_area_um2,68683.9
cesme_stc_lock,die_area_um2,70369.8
cesme_stc_lock,excepted_endpoints,5
cesme_stc_lock,exceptions,6
cesme_stc_lock,hold_slack_ns,0.011866
cesme_stc_lock,max_delays_ns,0.445
cesme_stc_lock,period_ns,0.889
cesme_stc_lock,power_mw,83.0615
cesme_stc_lock,setup_slack_ns,0.02152
cesme_stc_lock,synth_cells,6141
cesme_stc_lock,timed_endpoints,17891
cesme_stc_lock,wire_length_um,98985.8
stc_tile,bench_beats_per_cycle,0.9956
stc_tile,bench_cycles,4114
stc_tile,cell_area_um2,1881.55
stc_tile,core_area_um2,2964.17
stc_tile,die_area_um2,3085
stc_tile,excepted_endpoints,0
stc_tile,exceptions,3
stc_tile,hold_slack_ns,0.005494
stc_tile,period_ns,0.889
stc_tile,power_mw,4.6236
stc_tile,setup_slack_ns,0.008802
stc_tile,synth_cells,11439
stc_tile,timed_endpoints,8804
stc_tile,wire_length_um,46638.7
