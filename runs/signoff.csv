name,figure,value
tench_rop,bench_axi_max_outstanding,16
tench_rop,bench_cycles,22388
tench_rop,bench_evict_lane_rate,1.0024
tench_rop,bench_quads_per_cycle,1
tench_rop,bench_same_word_quads_per_cycle,0.5
tench_rop,bench_w_drain_beats_per_cycle,0.942
tench_rop,cell_area_um2,11389.4
tench_rop,core_area_um2,40878.1
tench_rop,die_area_um2,43117.6
tench_rop,excepted_endpoints,8
tench_rop,exceptions,8
tench_rop,hold_slack_ns,0.010419
tench_rop,max_delays_ns,0.943
tench_rop,period_ns,0.943
tench_rop,power_mw,100.283
tench_rop,setup_slack_ns,0.047594
tench_rop,synth_cells,61969
tench_rop,timed_endpoints,62430
tench_rop,wire_length_um,685482
tench_rop-b0,bench_axi_max_outstanding,16
tench_rop-b0,bench_cycles,22494
tench_rop-b0,bench_evict_end_behind_stream,2961
tench_rop-b0,bench_evict_lane_rate,1.0024
tench_rop-b0,bench_frag_stall_rate,0
tench_rop-b0,bench_frag_stall_rate_raster,0.0549
tench_rop-b0,bench_quads_per_cycle,1
tench_rop-b0,bench_same_word_quads_per_cycle,0.5
tench_rop-b0,bench_w_drain_beats_per_cycle,0.939
tench_rop-b0,cell_area_um2,11389.4
tench_rop-b0,core_area_um2,40878.1
tench_rop-b0,die_area_um2,43117.6
tench_rop-b0,excepted_endpoints,8
tench_rop-b0,exceptions,8
tench_rop-b0,hold_slack_ns,0.010469
tench_rop-b0,max_delays_ns,0.943
tench_rop-b0,period_ns,0.943
tench_rop-b0,power_mw,100.267
tench_rop-b0,setup_slack_ns,0.047558
tench_rop-b0,synth_cells,62737
tench_rop-b0,timed_endpoints,62432
tench_rop-b0,wire_length_um,686169
tench_rop-c0,bench_axi_max_outstanding,16
tench_rop-c0,bench_cycles,22494
tench_rop-c0,bench_evict_end_behind_stream,2961
tench_rop-c0,bench_evict_lane_rate,1.0024
tench_rop-c0,bench_frag_stall_rate,0
tench_rop-c0,bench_frag_stall_rate_raster,0.0549
tench_rop-c0,bench_quads_per_cycle,1
tench_rop-c0,bench_same_word_quads_per_cycle,0.5
tench_rop-c0,bench_w_drain_beats_per_cycle,0.939
tench_rop-c0,cell_area_um2,11389.4
tench_rop-c0,core_area_um2,40878.1
tench_rop-c0,die_area_um2,43117.6
tench_rop-c0,excepted_endpoints,8
tench_rop-c0,exceptions,8
tench_rop-c0,hold_slack_ns,0.010264
tench_rop-c0,max_delays_ns,0.943
tench_rop-c0,period_ns,0.943
tench_rop-c0,power_mw,100.268
tench_rop-c0,setup_slack_ns,0.04754
tench_rop-c0,synth_cells,62703
tench_rop-c0,timed_endpoints,62438
tench_rop-c0,wire_length_um,687918
tench_rop_fast,bench_axi_max_outstanding,16
tench_rop_fast,bench_cycles,22388
tench_rop_fast,bench_evict_lane_rate,1.0024
tench_rop_fast,bench_quads_per_cycle,1
tench_rop_fast,bench_same_word_quads_per_cycle,0.5
tench_rop_fast,bench_w_drain_beats_per_cycle,0.953
tench_rop_fast,cell_area_um2,11741.5
tench_rop_fast,core_area_um2,40878.1
tench_rop_fast,die_area_um2,43117.6
tench_rop_fast,excepted_endpoints,8
tench_rop_fast,exceptions,8
tench_rop_fast,hold_slack_ns,0.012839
tench_rop_fast,max_delays_ns,0.833
tench_rop_fast,period_ns,0.833
tench_rop_fast,power_mw,114.659
tench_rop_fast,setup_slack_ns,0.040717
tench_rop_fast,synth_cells,64704
tench_rop_fast,timed_endpoints,64494
tench_rop_fast,wire_length_um,686644
tench_rop_fast-b0,bench_axi_max_outstanding,16
tench_rop_fast-b0,bench_cycles,22494
tench_rop_fast-b0,bench_evict_lane_rate,1.0024
tench_rop_fast-b0,bench_quads_per_cycle,1
tench_rop_fast-b0,bench_same_word_quads_per_cycle,0.5
tench_rop_fast-b0,bench_w_drain_beats_per_cycle,0.942
tench_rop_fast-b0,cell_area_um2,11741.5
tench_rop_fast-b0,core_area_um2,40878.1
tench_rop_fast-b0,die_area_um2,43117.6
tench_rop_fast-b0,excepted_endpoints,8
tench_rop_fast-b0,exceptions,8
tench_rop_fast-b0,hold_slack_ns,0.012839
tench_rop_fast-b0,max_delays_ns,0.833
tench_rop_fast-b0,period_ns,0.833
tench_rop_fast-b0,power_mw,114.636
tench_rop_fast-b0,setup_slack_ns,0.040789
tench_rop_fast-b0,synth_cells,63935
tench_rop_fast-b0,timed_endpoints,64496
tench_rop_fast-b0,wire_length_um,687335
tench_rop_fast-c0,bench_axi_max_outstanding,16
tench_rop_fast-c0,bench_cycles,22494
tench_rop_fast-c0,bench_evict_lane_rate,1.0024
tench_rop_fast-c0,bench_quads_per_cycle,1
tench_rop_fast-c0,bench_same_word_quads_per_cycle,0.5
tench_rop_fast-c0,bench_w_drain_beats_per_cycle,0.942
tench_rop_fast-c0,cell_area_um2,11741.5
tench_rop_fast-c0,core_area_um2,40878.1
tench_rop_fast-c0,die_area_um2,43117.6
tench_rop_fast-c0,excepted_endpoints,8
tench_rop_fast-c0,exceptions,8
tench_rop_fast-c0,hold_slack_ns,0.012839
tench_rop_fast-c0,max_delays_ns,0.833
tench_rop_fast-c0,period_ns,0.833
tench_rop_fast-c0,power_mw,114.638
tench_rop_fast-c0,setup_slack_ns,0.040685
tench_rop_fast-c0,synth_cells,64504
tench_rop_fast-c0,timed_endpoints,64502
tench_rop_fast-c0,wire_length_um,688908
tench_rop_square,bench_axi_max_outstanding,16
tench_rop_square,bench_cycles,22494
tench_rop_square,bench_evict_end_behind_stream,2961
tench_rop_square,bench_evict_lane_rate,1.0024
tench_rop_square,bench_frag_stall_rate,0
tench_rop_square,bench_frag_stall_rate_raster,0.0549
tench_rop_square,bench_quads_per_cycle,1
tench_rop_square,bench_same_word_quads_per_cycle,0.5
tench_rop_square,bench_w_drain_beats_per_cycle,0.939
tench_rop_square,cell_area_um2,11254.8
tench_rop_square,core_area_um2,40352.8
tench_rop_square,die_area_um2,42107
tench_rop_square,excepted_endpoints,8
tench_rop_square,exceptions,8
tench_rop_square,hold_slack_ns,0.008473
tench_rop_square,max_delays_ns,0.943
tench_rop_square,period_ns,0.943
tench_rop_square,power_mw,100.861
tench_rop_square,setup_slack_ns,0.065323
tench_rop_square,synth_cells,61945
tench_rop_square,timed_endpoints,62422
tench_rop_square,wire_length_um,671230
