name,figure,value
lfr,bench_full_end_ns,44583.4
lfr,bench_full_start_ns,34347.5
lfr,bench_idle_end_ns,21851.1
lfr,bench_idle_start_ns,1851.06
lfr,bench_lf_cycles_per_pixel,12
lfr,bench_preview_cycles_per_sample,1
lfr,bench_preview_latency_cycles,9
lfr,bench_quarter_end_ns,84899.1
lfr,bench_quarter_start_ns,1003.72
lfr,bench_skip_lf_cycles_per_pixel,12
lfr,bench_skip_preview_cycles_per_sample,1
lfr,bench_skip_preview_latency_cycles,9
lfr,cell_area_um2,12617.5
lfr,cell_power_mw,22.5194
lfr,core_area_um2,29042.4
lfr,die_area_um2,30576.5
lfr,excepted_endpoints,440
lfr,exceptions,10
lfr,hold_slack_ns,0.012981
lfr,max_delays_ns,0.833
lfr,period_ns,0.833
lfr,power_mw,59.9597
lfr,setup_slack_ns,0.021658
lfr,synth_cells,72066
lfr,timed_endpoints,60460
lfr,wire_length_um,501258
lfr_eco1,bench_full_end_ns,53322.5
lfr_eco1,bench_full_start_ns,41034.5
lfr_eco1,bench_idle_end_ns,22020.5
lfr_eco1,bench_idle_start_ns,2020.5
lfr_eco1,bench_lf_cycles_per_pixel,12
lfr_eco1,bench_preview_cycles_per_sample,1
lfr_eco1,bench_preview_latency_cycles,9
lfr_eco1,bench_quarter_end_ns,101598
lfr_eco1,bench_quarter_start_ns,1004.5
lfr_eco1,bench_skip_lf_cycles_per_pixel,12
lfr_eco1,bench_skip_preview_cycles_per_sample,1
lfr_eco1,bench_skip_preview_latency_cycles,9
lfr_eco1,cell_area_um2,13092.9
lfr_eco1,cell_power_mw,21.0387
lfr_eco1,core_area_um2,30337.6
lfr_eco1,die_area_um2,31901.5
lfr_eco1,excepted_endpoints,436
lfr_eco1,exceptions,10
lfr_eco1,hold_slack_ns,0.008343
lfr_eco1,max_delays_ns,1
lfr_eco1,period_ns,1
lfr_eco1,power_mw,52.4047
lfr_eco1,setup_slack_ns,0.042507
lfr_eco1,synth_cells,75983
lfr_eco1,timed_endpoints,62368
lfr_eco1,wire_length_um,501407
lfr_eco2,bench_full_end_ns,53322.5
lfr_eco2,bench_full_start_ns,41034.5
lfr_eco2,bench_idle_end_ns,22020.5
lfr_eco2,bench_idle_start_ns,2020.5
lfr_eco2,bench_lf_cycles_per_pixel,12
lfr_eco2,bench_preview_cycles_per_sample,1
lfr_eco2,bench_preview_latency_cycles,9
lfr_eco2,bench_quarter_end_ns,101598
lfr_eco2,bench_quarter_start_ns,1004.5
lfr_eco2,bench_skip_lf_cycles_per_pixel,12
lfr_eco2,bench_skip_preview_cycles_per_sample,1
lfr_eco2,bench_skip_preview_latency_cycles,9
lfr_eco2,cell_area_um2,13128.4
lfr_eco2,cell_power_mw,20.9097
lfr_eco2,core_area_um2,30099.5
lfr_eco2,die_area_um2,31660.9
lfr_eco2,excepted_endpoints,440
lfr_eco2,exceptions,10
lfr_eco2,hold_slack_ns,0.01362
lfr_eco2,max_delays_ns,1
lfr_eco2,period_ns,1
lfr_eco2,power_mw,52.2758
lfr_eco2,setup_slack_ns,0.023575
lfr_eco2,synth_cells,76776
lfr_eco2,timed_endpoints,62448
lfr_eco2,wire_length_um,497669
