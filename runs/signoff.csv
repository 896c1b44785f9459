name,figure,value
orrville_hmb,bench_bist_cycles,5123
orrville_hmb,bench_hit_latency_max_cycles,4
orrville_hmb,bench_hit_lookups_per_cycle,1
orrville_hmb,bench_prefetch_bytes_per_cycle,15.998
orrville_hmb,cell_area_um2,10782.3
orrville_hmb,core_area_um2,38206.8
orrville_hmb,die_area_um2,41372.4
orrville_hmb,excepted_endpoints,0
orrville_hmb,exceptions,5
orrville_hmb,hold_slack_ns,0.012124
orrville_hmb,period_ns,1
orrville_hmb,power_mw,20.6374
orrville_hmb,setup_slack_ns,0.050145
orrville_hmb,synth_cells,59146
orrville_hmb,timed_endpoints,74991
orrville_hmb,wire_length_um,683334
orrville_hmb_1100mhz,bench_bist_cycles,5123
orrville_hmb_1100mhz,bench_hit_latency_max_cycles,4
orrville_hmb_1100mhz,bench_hit_lookups_per_cycle,1
orrville_hmb_1100mhz,bench_prefetch_bytes_per_cycle,15.998
orrville_hmb_1100mhz,cell_area_um2,10539.2
orrville_hmb_1100mhz,core_area_um2,38206.8
orrville_hmb_1100mhz,die_area_um2,41372.4
orrville_hmb_1100mhz,excepted_endpoints,0
orrville_hmb_1100mhz,exceptions,4
orrville_hmb_1100mhz,hold_slack_ns,0.009465
orrville_hmb_1100mhz,period_ns,0.909
orrville_hmb_1100mhz,power_mw,22.4833
orrville_hmb_1100mhz,setup_slack_ns,0.038833
orrville_hmb_1100mhz,synth_cells,59538
orrville_hmb_1100mhz,timed_endpoints,88620
orrville_hmb_1100mhz,wire_length_um,670764
orrville_hmb_compact,bench_bist_cycles,5123
orrville_hmb_compact,bench_hit_latency_max_cycles,4
orrville_hmb_compact,bench_hit_lookups_per_cycle,1
orrville_hmb_compact,bench_prefetch_bytes_per_cycle,15.998
orrville_hmb_compact,cell_area_um2,10667.1
orrville_hmb_compact,core_area_um2,33303.3
orrville_hmb_compact,die_area_um2,36262.9
orrville_hmb_compact,excepted_endpoints,0
orrville_hmb_compact,exceptions,4
orrville_hmb_compact,hold_slack_ns,0.01086
orrville_hmb_compact,period_ns,0.909
orrville_hmb_compact,power_mw,22.7242
orrville_hmb_compact,setup_slack_ns,0.046348
orrville_hmb_compact,synth_cells,59431
orrville_hmb_compact,timed_endpoints,88602
orrville_hmb_compact,wire_length_um,695464
orrville_hmb_eco1,bench_bist_cycles,5123
orrville_hmb_eco1,bench_hit_latency_max_cycles,4
orrville_hmb_eco1,bench_hit_lookups_per_cycle,1
orrville_hmb_eco1,bench_prefetch_bytes_per_cycle,15.998
orrville_hmb_eco1,cell_area_um2,10786.7
orrville_hmb_eco1,core_area_um2,38206.8
orrville_hmb_eco1,die_area_um2,41372.4
orrville_hmb_eco1,excepted_endpoints,0
orrville_hmb_eco1,exceptions,5
orrville_hmb_eco1,hold_slack_ns,0.012124
orrville_hmb_eco1,period_ns,1
orrville_hmb_eco1,power_mw,20.6396
orrville_hmb_eco1,setup_slack_ns,0.050145
orrville_hmb_eco1,synth_cells,58900
orrville_hmb_eco1,timed_endpoints,75009
orrville_hmb_eco1,wire_length_um,683790
orrville_hmb_eco2,bench_bist_cycles,5123
orrville_hmb_eco2,bench_hit_latency_max_cycles,4
orrville_hmb_eco2,bench_hit_lookups_per_cycle,1
orrville_hmb_eco2,bench_prefetch_bytes_per_cycle,15.998
orrville_hmb_eco2,cell_area_um2,10539.2
orrville_hmb_eco2,core_area_um2,38206.8
orrville_hmb_eco2,die_area_um2,41372.4
orrville_hmb_eco2,excepted_endpoints,0
orrville_hmb_eco2,exceptions,4
orrville_hmb_eco2,hold_slack_ns,0.012071
orrville_hmb_eco2,period_ns,0.909
orrville_hmb_eco2,power_mw,22.4849
orrville_hmb_eco2,setup_slack_ns,0.057874
orrville_hmb_eco2,synth_cells,59431
orrville_hmb_eco2,timed_endpoints,88626
orrville_hmb_eco2,wire_length_um,697953
orrville_hmb_wide,bench_bist_cycles,5123
orrville_hmb_wide,bench_hit_latency_max_cycles,4
orrville_hmb_wide,bench_hit_lookups_per_cycle,1
orrville_hmb_wide,bench_prefetch_bytes_per_cycle,15.999
orrville_hmb_wide,bench_stride_fill_bytes_per_cycle,16
orrville_hmb_wide,cell_area_um2,10177.3
orrville_hmb_wide,core_area_um2,38206.8
orrville_hmb_wide,die_area_um2,41372.4
orrville_hmb_wide,excepted_endpoints,0
orrville_hmb_wide,exceptions,4
orrville_hmb_wide,hold_slack_ns,0.013206
orrville_hmb_wide,period_ns,0.909
orrville_hmb_wide,power_mw,19.004
orrville_hmb_wide,setup_slack_ns,0.026783
orrville_hmb_wide,synth_cells,58496
orrville_hmb_wide,timed_endpoints,87458
orrville_hmb_wide,wire_length_um,648902
