name,figure,value
wfq_sched,bench_cycles,8740
wfq_sched,bench_deep_enqueues_per_kcycle,333
wfq_sched,bench_deep_grants_per_kcycle,333
wfq_sched,bench_eligible_latency_cycles,12
wfq_sched,bench_enqueues_per_kcycle,333
wfq_sched,bench_equal_weight_enqueues_per_kcycle,333
wfq_sched,bench_equal_weight_grants_per_kcycle,333
wfq_sched,bench_grants_per_kcycle,333
wfq_sched,cell_area_um2,15927.3
wfq_sched,core_area_um2,31855.3
wfq_sched,die_area_um2,33429.2
wfq_sched,excepted_endpoints,388
wfq_sched,exceptions,18
wfq_sched,hold_slack_ns,0.007104
wfq_sched,max_delays_ns,0.9
wfq_sched,period_ns,0.9
wfq_sched,power_mw,154.644
wfq_sched,setup_slack_ns,0.004687
wfq_sched,synth_cells,86320
wfq_sched,timed_endpoints,61568
wfq_sched,wire_length_um,1.0049e+06
