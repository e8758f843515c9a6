name,figure,value
qap_part,bench_cycles,47770
qap_part,bench_lanes,8
qap_part,bench_reject_cycles,45
qap_part,bench_swap_cycles,180
qap_part,cell_area_um2,3125.85
qap_part,core_area_um2,6514.81
qap_part,die_area_um2,6692.34
qap_part,excepted_endpoints,936
qap_part,exceptions,11
qap_part,hold_slack_ns,0.012746
qap_part,max_delays_ns,3.4
qap_part,period_ns,1
qap_part,power_mw,25.8902
qap_part,setup_slack_ns,0.0688
qap_part,synth_cells,15235
qap_part,timed_endpoints,22773
qap_part,wire_length_um,101921
qap_tile,bench_cycles,47770
qap_tile,bench_lanes,8
qap_tile,bench_reject_cycles,45
qap_tile,bench_swap_cycles,180
qap_tile,cell_area_um2,4566.38
qap_tile,core_area_um2,33215.3
qap_tile,die_area_um2,49362
qap_tile,excepted_endpoints,348
qap_tile,exceptions,9
qap_tile,hold_slack_ns,0.017715
qap_tile,max_delays_ns,6
qap_tile,period_ns,1
qap_tile,power_mw,124.561
qap_tile,setup_slack_ns,0.06516
qap_tile,swap_cycle_margin,4
qap_tile,synth_cells,22531
qap_tile,timed_endpoints,28294
qap_tile,wire_length_um,297447
qap_tile_target,bench_cycles,47770
qap_tile_target,bench_lanes,8
qap_tile_target,bench_reject_cycles,45
qap_tile_target,bench_swap_cycles,180
qap_tile_target,bench_target_stop_extra_cycles,0
qap_tile_target,cell_area_um2,4606.61
qap_tile_target,core_area_um2,33215.3
qap_tile_target,die_area_um2,49362
qap_tile_target,excepted_endpoints,348
qap_tile_target,exceptions,9
qap_tile_target,hold_slack_ns,0.015411
qap_tile_target,max_delays_ns,6
qap_tile_target,period_ns,1
qap_tile_target,power_mw,124.567
qap_tile_target,setup_slack_ns,0.065161
qap_tile_target,swap_cycle_margin,4
qap_tile_target,synth_cells,22666
qap_tile_target,timed_endpoints,28434
qap_tile_target,wire_length_um,301184
