name,figure,value
rrm,bench_bist_cycles,21693
rrm,bench_egress_keys_per_kcycle,800
rrm,bench_ingress_keys_per_kcycle,800
rrm,bench_uncontended_latency_cycles,16
rrm,bench_verdict_latency_bypass_longest_cycles,8
rrm,bench_verdict_latency_bypass_shortest_cycles,8
rrm,bench_verdict_latency_cycles,15
rrm,bench_verdict_latency_hit_longest_cycles,15
rrm,bench_verdict_latency_hit_shortest_cycles,14
rrm,bench_verdict_latency_miss_longest_cycles,15
rrm,bench_verdict_latency_miss_shortest_cycles,14
rrm,cell_area_um2,5741.91
rrm,core_area_um2,369678
rrm,die_area_um2,375060
rrm,excepted_endpoints,666
rrm,exceptions,30
rrm,hold_slack_ns,0.014671
rrm,max_delays_ns,15.625
rrm,period_ns,0.625
rrm,power_mw,244.432
rrm,setup_slack_ns,0
rrm,synth_cells,26068
rrm,timed_endpoints,60561
rrm,wire_length_um,457134
rrm_eco,bench_bist_cycles,21577
rrm_eco,bench_egress_keys_per_kcycle,800
rrm_eco,bench_ingress_keys_per_kcycle,800
rrm_eco,bench_verdict_latency_cycles,15
rrm_eco,cell_area_um2,5581.62
rrm_eco,core_area_um2,369678
rrm_eco,die_area_um2,375060
rrm_eco,excepted_endpoints,660
rrm_eco,exceptions,31
rrm_eco,hold_slack_ns,0.010875
rrm_eco,max_delays_ns,15.672
rrm_eco,period_ns,0.672
rrm_eco,power_mw,372.555
rrm_eco,setup_slack_ns,0
rrm_eco,synth_cells,25013
rrm_eco,timed_endpoints,58058
rrm_eco,wire_length_um,457687
rrm_shard,bench_bist_cycles,21693
rrm_shard,bench_egress_keys_per_kcycle,800
rrm_shard,bench_ingress_keys_per_kcycle,800
rrm_shard,bench_uncontended_latency_cycles,16
rrm_shard,bench_verdict_latency_bypass_longest_cycles,8
rrm_shard,bench_verdict_latency_bypass_shortest_cycles,8
rrm_shard,bench_verdict_latency_cycles,15
rrm_shard,bench_verdict_latency_hit_longest_cycles,15
rrm_shard,bench_verdict_latency_hit_shortest_cycles,14
rrm_shard,bench_verdict_latency_miss_longest_cycles,15
rrm_shard,bench_verdict_latency_miss_shortest_cycles,14
rrm_shard,cell_area_um2,7281.27
rrm_shard,core_area_um2,33604
rrm_shard,die_area_um2,34400.6
rrm_shard,excepted_endpoints,0
rrm_shard,exceptions,7
rrm_shard,hold_slack_ns,0.001962
rrm_shard,period_ns,0.625
rrm_shard,power_mw,52.1806
rrm_shard,setup_slack_ns,0.013557
rrm_shard,synth_cells,35353
rrm_shard,timed_endpoints,86302
rrm_shard,wire_length_um,374671
