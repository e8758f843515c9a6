name,figure,value
qap_part,bench_cycles,48163
qap_part,bench_lanes,8
qap_part,bench_reject_cycles,45
qap_part,bench_swap_cycles,180
qap_part,cell_area_um2,3175.58
qap_part,core_area_um2,6514.81
qap_part,die_area_um2,6692.34
qap_part,excepted_endpoints,936
qap_part,exceptions,11
qap_part,hold_slack_ns,0.010217
qap_part,max_delays_ns,3.4
qap_part,period_ns,0.8
qap_part,power_mw,29.7479
qap_part,setup_slack_ns,0.016909
qap_part,synth_cells,15354
qap_part,timed_endpoints,22901
qap_part,wire_length_um,106686
qap_part_eco,bench_cycles,48163
qap_part_eco,bench_lanes,8
qap_part_eco,bench_reject_cycles,45
qap_part_eco,bench_swap_cycles,180
qap_part_eco,cell_area_um2,3175.58
qap_part_eco,core_area_um2,6514.81
qap_part_eco,die_area_um2,6692.34
qap_part_eco,excepted_endpoints,936
qap_part_eco,exceptions,11
qap_part_eco,hold_slack_ns,0.010217
qap_part_eco,max_delays_ns,3.4
qap_part_eco,period_ns,0.8
qap_part_eco,power_mw,29.748
qap_part_eco,setup_slack_ns,0.016909
qap_part_eco,synth_cells,15354
qap_part_eco,timed_endpoints,22905
qap_part_eco,wire_length_um,106705
qap_tile,bench_cycles,48163
qap_tile,bench_lanes,8
qap_tile,bench_reject_cycles,45
qap_tile,bench_swap_cycles,180
qap_tile,bench_target_stop_extra_cycles,0
qap_tile,cell_area_um2,4877.55
qap_tile,core_area_um2,33215.3
qap_tile,die_area_um2,49362
qap_tile,excepted_endpoints,348
qap_tile,exceptions,9
qap_tile,hold_slack_ns,0.015586
qap_tile,max_delays_ns,6.8
qap_tile,period_ns,0.8
qap_tile,power_mw,142.321
qap_tile,setup_slack_ns,0.021167
qap_tile,swap_cycle_margin,4
qap_tile,synth_cells,23409
qap_tile,timed_endpoints,29284
qap_tile,wire_length_um,311590
qap_tile,workload_time_ns,38530.4
qap_tile_eco,bench_cycles,48163
qap_tile_eco,bench_lanes,8
qap_tile_eco,bench_reject_cycles,45
qap_tile_eco,bench_swap_cycles,180
qap_tile_eco,bench_target_stop_extra_cycles,0
qap_tile_eco,cell_area_um2,4877.55
qap_tile_eco,core_area_um2,33215.3
qap_tile_eco,die_area_um2,49362
qap_tile_eco,excepted_endpoints,348
qap_tile_eco,exceptions,9
qap_tile_eco,hold_slack_ns,0.015039
qap_tile_eco,max_delays_ns,6.8
qap_tile_eco,period_ns,0.8
qap_tile_eco,power_mw,142.321
qap_tile_eco,setup_slack_ns,0.021167
qap_tile_eco,swap_cycle_margin,4
qap_tile_eco,synth_cells,23409
qap_tile_eco,timed_endpoints,29288
qap_tile_eco,wire_length_um,311632
qap_tile_eco,workload_time_ns,38530.4
