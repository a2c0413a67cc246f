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
