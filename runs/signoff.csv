name,figure,value
tench_rop,bench_axi_max_outstanding,16
tench_rop,bench_cycles,22388
tench_rop,bench_evict_lane_rate,1.0024
tench_rop,bench_quads_per_cycle,1
tench_rop,bench_same_word_quads_per_cycle,0.5
tench_rop,bench_w_drain_beats_per_cycle,0.942
tench_rop,cell_area_um2,11658.3
tench_rop,core_area_um2,40878.1
tench_rop,die_area_um2,43117.6
tench_rop,excepted_endpoints,8
tench_rop,exceptions,8
tench_rop,hold_slack_ns,0.008088
tench_rop,max_delays_ns,0.943
tench_rop,period_ns,0.943
tench_rop,power_mw,101.532
tench_rop,setup_slack_ns,0.033632
tench_rop,synth_cells,61969
tench_rop,timed_endpoints,62428
tench_rop,wire_length_um,671479
