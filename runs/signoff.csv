name,figure,value
demod,bench_report_latency_cycles,5000
demod,bench_symbol_interval_cycles,1397
demod,cell_area_um2,297155
demod,core_area_um2,9.3733e+06
demod,die_area_um2,9.73038e+06
demod,excepted_endpoints,3256
demod,exceptions,16
demod,hold_slack_ns,0.085474
demod,max_delays_ns,47.51
demod,period_ns,7.51
demod,power_mw,303.136
demod,setup_slack_ns,0.339895
demod,synth_cells,6454
demod,timed_endpoints,12424
demod,wire_length_um,2.0573e+06
demod_lane,bench_report_latency_cycles,5000
demod_lane,bench_symbol_interval_cycles,1397
demod_lane,cell_area_um2,657510
demod_lane,core_area_um2,2.00418e+06
demod_lane,die_area_um2,2.05336e+06
demod_lane,excepted_endpoints,0
demod_lane,exceptions,4
demod_lane,hold_slack_ns,0.060706
demod_lane,period_ns,7.51
demod_lane,power_mw,72.1187
demod_lane,setup_slack_ns,0.276113
demod_lane,synth_cells,35320
demod_lane,timed_endpoints,17886
demod_lane,wire_length_um,2.57417e+06
