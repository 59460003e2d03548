name,figure,value
batting_epm,bench_lane_checked_per_cycle,2.66667
batting_epm,bench_traffic_end_ns,15355
batting_epm,bench_traffic_start_ns,6675
batting_epm,cell_area_um2,3341.66
batting_epm,core_area_um2,52928
batting_epm,die_area_um2,53137.2
batting_epm,excepted_endpoints,1264
batting_epm,exceptions,32
batting_epm,hold_slack_ns,0.004616
batting_epm,max_delays_ns,11.903
batting_epm,period_ns,0.90334
batting_epm,power_mw,105.148
batting_epm,setup_slack_ns,0.012938
batting_epm,synth_cells,17146
batting_epm,timed_endpoints,17432
batting_epm,wire_length_um,283061
batting_epm_eco,bench_lane_checked_per_cycle,2.66667
batting_epm_eco,bench_traffic_end_ns,15355
batting_epm_eco,bench_traffic_start_ns,6675
batting_epm_eco,cell_area_um2,3395.99
batting_epm_eco,core_area_um2,52928
batting_epm_eco,die_area_um2,53137.2
batting_epm_eco,excepted_endpoints,1264
batting_epm_eco,exceptions,32
batting_epm_eco,hold_slack_ns,0.003747
batting_epm_eco,max_delays_ns,11.903
batting_epm_eco,period_ns,0.90334
batting_epm_eco,power_mw,105.186
batting_epm_eco,setup_slack_ns,0.010047
batting_epm_eco,synth_cells,17348
batting_epm_eco,timed_endpoints,17480
batting_epm_eco,wire_length_um,300175
batting_epm_fix,bench_lane_checked_per_cycle,2.66667
batting_epm_fix,bench_traffic_end_ns,15355
batting_epm_fix,bench_traffic_start_ns,6675
batting_epm_fix,cell_area_um2,3201.46
batting_epm_fix,core_area_um2,52928
batting_epm_fix,die_area_um2,53137.2
batting_epm_fix,excepted_endpoints,1264
batting_epm_fix,exceptions,32
batting_epm_fix,hold_slack_ns,0.003565
batting_epm_fix,max_delays_ns,11.903
batting_epm_fix,period_ns,0.90334
batting_epm_fix,power_mw,103.335
batting_epm_fix,setup_slack_ns,0.010632
batting_epm_fix,synth_cells,17111
batting_epm_fix,timed_endpoints,17460
batting_epm_fix,wire_length_um,300167
batting_epm_power,bench_lane_checked_per_cycle,2.66667
batting_epm_power,bench_traffic_end_ns,15355
batting_epm_power,bench_traffic_start_ns,6675
batting_epm_power,cell_area_um2,3200.43
batting_epm_power,core_area_um2,52928
batting_epm_power,die_area_um2,53137.2
batting_epm_power,excepted_endpoints,1264
batting_epm_power,exceptions,32
batting_epm_power,hold_slack_ns,0.003934
batting_epm_power,max_delays_ns,11.903
batting_epm_power,period_ns,0.90334
batting_epm_power,power_mw,103.374
batting_epm_power,setup_slack_ns,0.011205
batting_epm_power,synth_cells,17348
batting_epm_power,timed_endpoints,17480
batting_epm_power,wire_length_um,298851
epm_lane,bench_lane_checked_per_cycle,2.66667
epm_lane,bench_traffic_end_ns,15355
epm_lane,bench_traffic_start_ns,6675
epm_lane,cell_area_um2,4653.45
epm_lane,core_area_um2,7221.18
epm_lane,die_area_um2,7593.26
epm_lane,excepted_endpoints,932
epm_lane,exceptions,34
epm_lane,hold_slack_ns,0.001994
epm_lane,max_delays_ns,2.803
epm_lane,period_ns,0.90334
epm_lane,power_mw,9.28626
epm_lane,setup_slack_ns,0.033831
epm_lane,synth_cells,25540
epm_lane,timed_endpoints,22107
epm_lane,wire_length_um,117070
epm_lane_fix,bench_lane_checked_per_cycle,2.66667
epm_lane_fix,bench_traffic_end_ns,15355
epm_lane_fix,bench_traffic_start_ns,6675
epm_lane_fix,cell_area_um2,4492.8
epm_lane_fix,core_area_um2,7221.18
epm_lane_fix,die_area_um2,7593.26
epm_lane_fix,excepted_endpoints,932
epm_lane_fix,exceptions,34
epm_lane_fix,hold_slack_ns,0.003002
epm_lane_fix,max_delays_ns,2.803
epm_lane_fix,period_ns,0.90334
epm_lane_fix,power_mw,9.04045
epm_lane_fix,setup_slack_ns,0.012706
epm_lane_fix,synth_cells,25303
epm_lane_fix,timed_endpoints,22099
epm_lane_fix,wire_length_um,116819
epm_lane_power,bench_lane_checked_per_cycle,2.66667
epm_lane_power,bench_traffic_end_ns,15355
epm_lane_power,bench_traffic_start_ns,6675
epm_lane_power,cell_area_um2,4495.68
epm_lane_power,core_area_um2,7221.18
epm_lane_power,die_area_um2,7593.26
epm_lane_power,excepted_endpoints,932
epm_lane_power,exceptions,34
epm_lane_power,hold_slack_ns,0.00267
epm_lane_power,max_delays_ns,2.803
epm_lane_power,period_ns,0.90334
epm_lane_power,power_mw,9.05047
epm_lane_power,setup_slack_ns,0.035952
epm_lane_power,synth_cells,25540
epm_lane_power,timed_endpoints,22107
epm_lane_power,wire_length_um,116383
