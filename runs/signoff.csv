name,figure,value
tubeworm_kf,bench_converged_pairs_pct,48
tubeworm_kf,bench_converged_pct,85.8
tubeworm_kf,bench_duplicate_events,0
tubeworm_kf,bench_event_cycles,812
tubeworm_kf,cell_area_um2,10394.8
tubeworm_kf,core_area_um2,21475.3
tubeworm_kf,die_area_um2,21770.6
tubeworm_kf,excepted_endpoints,0
tubeworm_kf,exceptions,2
tubeworm_kf,hold_slack_ns,0.006835
tubeworm_kf,period_ns,0.947
tubeworm_kf,power_mw,29.309
tubeworm_kf,setup_slack_ns,0.047355
tubeworm_kf,synth_cells,57739
tubeworm_kf,timed_endpoints,54456
tubeworm_kf,wire_length_um,429380
