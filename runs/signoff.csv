name,figure,value
tench_rop,bench_axi_max_outstanding,16
tench_rop,bench_cycles,22388
tench_rop,bench_evict_lane_rate,1.0024
tench_rop,bench_quads_per_cycle,1
tench_rop,bench_same_word_quads_per_cycle,0.5
tench_rop,bench_w_drain_beats_per_cycle,0.942
tench_rop,cell_area_um2,11393.1
tench_rop,core_area_um2,40878.1
tench_rop,die_area_um2,43117.6
tench_rop,excepted_endpoints,8
tench_rop,exceptions,8
tench_rop,hold_slack_ns,0.010234
tench_rop,max_delays_ns,0.943
tench_rop,period_ns,0.943
tench_rop,power_mw,100.564
tench_rop,setup_slack_ns,0.051297
tench_rop,synth_cells,59880
tench_rop,timed_endpoints,62422
tench_rop,wire_length_um,657677
tench_rop-b0,bench_axi_max_outstanding,16
tench_rop-b0,bench_cycles,22494
tench_rop-b0,bench_evict_end_behind_stream,2961
tench_rop-b0,bench_evict_lane_rate,1.0024
tench_rop-b0,bench_frag_stall_rate,0
tench_rop-b0,bench_frag_stall_rate_raster,0.0549
tench_rop-b0,bench_quads_per_cycle,1
tench_rop-b0,bench_same_word_quads_per_cycle,0.5
tench_rop-b0,bench_w_drain_beats_per_cycle,0.939
tench_rop-b0,cell_area_um2,11393.1
tench_rop-b0,core_area_um2,40878.1
tench_rop-b0,die_area_um2,43117.6
tench_rop-b0,excepted_endpoints,8
tench_rop-b0,exceptions,8
tench_rop-b0,hold_slack_ns,0.010234
tench_rop-b0,max_delays_ns,0.943
tench_rop-b0,period_ns,0.943
tench_rop-b0,power_mw,100.547
tench_rop-b0,setup_slack_ns,0.051297
tench_rop-b0,synth_cells,61237
tench_rop-b0,timed_endpoints,62424
tench_rop-b0,wire_length_um,658228
tench_rop-c0,bench_axi_max_outstanding,16
tench_rop-c0,bench_cycles,22494
tench_rop-c0,bench_evict_end_behind_stream,2961
tench_rop-c0,bench_evict_lane_rate,1.0024
tench_rop-c0,bench_frag_stall_rate,0
tench_rop-c0,bench_frag_stall_rate_raster,0.0549
tench_rop-c0,bench_quads_per_cycle,1
tench_rop-c0,bench_same_word_quads_per_cycle,0.5
tench_rop-c0,bench_w_drain_beats_per_cycle,0.939
tench_rop-c0,cell_area_um2,11393.1
tench_rop-c0,core_area_um2,40878.1
tench_rop-c0,die_area_um2,43117.6
tench_rop-c0,excepted_endpoints,8
tench_rop-c0,exceptions,8
tench_rop-c0,hold_slack_ns,0.010154
tench_rop-c0,max_delays_ns,0.943
tench_rop-c0,period_ns,0.943
tench_rop-c0,power_mw,100.548
tench_rop-c0,setup_slack_ns,0.051297
tench_rop-c0,synth_cells,61023
tench_rop-c0,timed_endpoints,62430
tench_rop-c0,wire_length_um,660704
tench_rop_fast,bench_axi_max_outstanding,16
tench_rop_fast,bench_cycles,22388
tench_rop_fast,bench_evict_lane_rate,1.0024
tench_rop_fast,bench_quads_per_cycle,1
tench_rop_fast,bench_same_word_quads_per_cycle,0.5
tench_rop_fast,bench_w_drain_beats_per_cycle,0.953
tench_rop_fast,cell_area_um2,11708.6
tench_rop_fast,core_area_um2,40878.1
tench_rop_fast,die_area_um2,43117.6
tench_rop_fast,excepted_endpoints,8
tench_rop_fast,exceptions,8
tench_rop_fast,hold_slack_ns,0.011906
tench_rop_fast,max_delays_ns,0.833
tench_rop_fast,period_ns,0.833
tench_rop_fast,power_mw,114.562
tench_rop_fast,setup_slack_ns,0.048298
tench_rop_fast,synth_cells,64260
tench_rop_fast,timed_endpoints,64488
tench_rop_fast,wire_length_um,683074
tench_rop_fast-b0,bench_axi_max_outstanding,16
tench_rop_fast-b0,bench_cycles,22494
tench_rop_fast-b0,bench_evict_end_behind_stream,2961
tench_rop_fast-b0,bench_evict_lane_rate,1.0024
tench_rop_fast-b0,bench_frag_stall_rate,0
tench_rop_fast-b0,bench_frag_stall_rate_raster,0.0549
tench_rop_fast-b0,bench_quads_per_cycle,1
tench_rop_fast-b0,bench_same_word_quads_per_cycle,0.5
tench_rop_fast-b0,bench_w_drain_beats_per_cycle,0.942
tench_rop_fast-b0,cell_area_um2,11708.6
tench_rop_fast-b0,core_area_um2,40878.1
tench_rop_fast-b0,die_area_um2,43117.6
tench_rop_fast-b0,excepted_endpoints,8
tench_rop_fast-b0,exceptions,8
tench_rop_fast-b0,hold_slack_ns,0.011906
tench_rop_fast-b0,max_delays_ns,0.833
tench_rop_fast-b0,period_ns,0.833
tench_rop_fast-b0,power_mw,114.54
tench_rop_fast-b0,setup_slack_ns,0.029762
tench_rop_fast-b0,synth_cells,64878
tench_rop_fast-b0,timed_endpoints,64490
tench_rop_fast-b0,wire_length_um,683917
tench_rop_fast-c0,bench_axi_max_outstanding,16
tench_rop_fast-c0,bench_cycles,22494
tench_rop_fast-c0,bench_evict_end_behind_stream,2961
tench_rop_fast-c0,bench_evict_lane_rate,1.0024
tench_rop_fast-c0,bench_frag_stall_rate,0
tench_rop_fast-c0,bench_frag_stall_rate_raster,0.0549
tench_rop_fast-c0,bench_quads_per_cycle,1
tench_rop_fast-c0,bench_same_word_quads_per_cycle,0.5
tench_rop_fast-c0,bench_w_drain_beats_per_cycle,0.942
tench_rop_fast-c0,cell_area_um2,11708.6
tench_rop_fast-c0,core_area_um2,40878.1
tench_rop_fast-c0,die_area_um2,43117.6
tench_rop_fast-c0,excepted_endpoints,8
tench_rop_fast-c0,exceptions,8
tench_rop_fast-c0,hold_slack_ns,0.011912
tench_rop_fast-c0,max_delays_ns,0.833
tench_rop_fast-c0,period_ns,0.833
tench_rop_fast-c0,power_mw,114.542
tench_rop_fast-c0,setup_slack_ns,0.027163
tench_rop_fast-c0,synth_cells,64305
tench_rop_fast-c0,timed_endpoints,64496
tench_rop_fast-c0,wire_length_um,685850
tench_rop_square,bench_axi_max_outstanding,16
tench_rop_square,bench_cycles,22494
tench_rop_square,bench_evict_end_behind_stream,2961
tench_rop_square,bench_evict_lane_rate,1.0024
tench_rop_square,bench_frag_stall_rate,0
tench_rop_square,bench_frag_stall_rate_raster,0.0549
tench_rop_square,bench_quads_per_cycle,1
tench_rop_square,bench_same_word_quads_per_cycle,0.5
tench_rop_square,bench_w_drain_beats_per_cycle,0.939
tench_rop_square,cell_area_um2,11286.8
tench_rop_square,core_area_um2,40352.8
tench_rop_square,die_area_um2,42107
tench_rop_square,excepted_endpoints,8
tench_rop_square,exceptions,8
tench_rop_square,hold_slack_ns,0.009098
tench_rop_square,max_delays_ns,0.943
tench_rop_square,period_ns,0.943
tench_rop_square,power_mw,100.374
tench_rop_square,setup_slack_ns,0.057982
tench_rop_square,synth_cells,61909
tench_rop_square,timed_endpoints,62430
tench_rop_square,wire_length_um,673765
