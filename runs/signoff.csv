name,figure,value
tubeworm_kf,bench_event_cycles,802
tubeworm_kf,cell_area_um2,9592.37
tubeworm_kf,core_area_um2,20490.3
tubeworm_kf,die_area_um2,20778.8
tubeworm_kf,excepted_endpoints,0
tubeworm_kf,exceptions,2
tubeworm_kf,hold_slack_ns,0.005498
tubeworm_kf,period_ns,1.0416
tubeworm_kf,power_mw,35.7366
tubeworm_kf,setup_slack_ns,0.026256
tubeworm_kf,synth_cells,52057
tubeworm_kf,timed_endpoints,53484
tubeworm_kf,wire_length_um,365659
tubeworm_kf-eco,bench_converged_pairs_pct,48
tubeworm_kf-eco,bench_converged_pct,85.8
tubeworm_kf-eco,bench_duplicate_events,0
tubeworm_kf-eco,bench_event_cycles,812
tubeworm_kf-eco,cell_area_um2,10214
tubeworm_kf-eco,core_area_um2,20490.3
tubeworm_kf-eco,die_area_um2,20778.8
tubeworm_kf-eco,excepted_endpoints,0
tubeworm_kf-eco,exceptions,2
tubeworm_kf-eco,hold_slack_ns,0.00485
tubeworm_kf-eco,period_ns,1.0416
tubeworm_kf-eco,power_mw,35.8036
tubeworm_kf-eco,setup_slack_ns,0.025161
tubeworm_kf-eco,synth_cells,57010
tubeworm_kf-eco,timed_endpoints,54226
tubeworm_kf-eco,wire_length_um,400475
