name,figure,value
demod,bench_report_latency_cycles,5000
demod,bench_symbol_interval_cycles,1397
demod,cell_area_um2,264215
demod,core_area_um2,9.3733e+06
demod,die_area_um2,9.73038e+06
demod,excepted_endpoints,3250
demod,exceptions,16
demod,hold_slack_ns,0.058119
demod,max_delays_ns,47.51
demod,period_ns,7.51
demod,power_mw,189.819
demod,setup_slack_ns,0.284511
demod,synth_cells,6288
demod,timed_endpoints,12426
demod,wire_length_um,1.978e+06
demod_lane,bench_report_latency_cycles,5000
demod_lane,bench_symbol_interval_cycles,1397
demod_lane,cell_area_um2,628260
demod_lane,core_area_um2,2.00418e+06
demod_lane,die_area_um2,2.05336e+06
demod_lane,excepted_endpoints,0
demod_lane,exceptions,4
demod_lane,hold_slack_ns,0.04633
demod_lane,period_ns,7.51
demod_lane,power_mw,44.9938
demod_lane,setup_slack_ns,0.217528
demod_lane,synth_cells,31825
demod_lane,timed_endpoints,17970
demod_lane,wire_length_um,2.63572e+06
