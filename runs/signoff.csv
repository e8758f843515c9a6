name,figure,value
qap_part,bench_cycles,48163
qap_part,bench_lanes,8
qap_part,bench_reject_cycles,45
qap_part,bench_swap_cycles,180
qap_part,cell_area_um2,3113.95
qap_part,core_area_um2,6514.81
qap_part,die_area_um2,6692.34
qap_part,excepted_endpoints,936
qap_part,exceptions,11
qap_part,hold_slack_ns,0.012564
qap_part,max_delays_ns,3.4
qap_part,period_ns,0.8
qap_part,power_mw,29.613
qap_part,setup_slack_ns,0.028698
qap_part,synth_cells,15303
qap_part,timed_endpoints,22773
qap_part,wire_length_um,104396
qap_tile,bench_cycles,48163
qap_tile,bench_lanes,8
qap_tile,bench_reject_cycles,45
qap_tile,bench_swap_cycles,180
qap_tile,bench_target_stop_extra_cycles,0
qap_tile,cell_area_um2,4679.51
qap_tile,core_area_um2,33215.3
qap_tile,die_area_um2,49362
qap_tile,excepted_endpoints,348
qap_tile,exceptions,9
qap_tile,hold_slack_ns,0.015331
qap_tile,max_delays_ns,6.8
qap_tile,period_ns,0.8
qap_tile,power_mw,141.334
qap_tile,setup_slack_ns,0.031098
qap_tile,swap_cycle_margin,4
qap_tile,synth_cells,23403
qap_tile,timed_endpoints,28980
qap_tile,wire_length_um,320509
qap_tile,workload_time_ns,38530.4
