name,figure,value
lmux,bench_cycles,10760
lmux,bench_directed_link0_words,775
lmux,bench_directed_link1_words,727
lmux,bench_hot_truncated_slices,6
lmux,bench_hot_truncated_words,1840
lmux,bench_quotas_checked_microslices,528
lmux,bench_quotas_cut_microslices,50
lmux,bench_quotas_full_channel_blocks,499
lmux,bench_workload_drained_pct,100
lmux,bench_workload_link0_gap_cycles,218
lmux,bench_workload_link0_max_words_per_slice,455
lmux,bench_workload_link0_words_per_slice,450.1
lmux,bench_workload_link1_gap_cycles,216
lmux,bench_workload_link1_max_words_per_slice,454
lmux,bench_workload_link1_words_per_slice,449.1
lmux,bench_workload_markers_ignored,0
lmux,bench_workload_occupancy_pct,75
lmux,bench_workload_peak_occupancy_blocks,278
lmux,bench_workload_slices,20
lmux,bench_workload_truncated_words,0
lmux,cell_area_um2,1.55579e+06
lmux,core_area_um2,6.07931e+06
lmux,die_area_um2,6.2277e+06
lmux,excepted_endpoints,3520
lmux,exceptions,34
lmux,hold_slack_ns,0.073336
lmux,max_delays_ns,15
lmux,period_ns,12
lmux,power_mw,243.241
lmux,setup_slack_ns,-0.309349
lmux,synth_cells,133549
lmux,timed_endpoints,110992
lmux,wire_length_um,1.16637e+07
