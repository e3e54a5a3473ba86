name,figure,value
mud,bench_idle_end_ns,3.00114e+06
mud,bench_idle_start_ns,2.82338e+06
mud,bench_record_cycles,75528
mud,cell_area_um2,366948
mud,core_area_um2,1.43335e+07
mud,die_area_um2,1.43983e+07
mud,excepted_endpoints,1170
mud,exceptions,16
mud,hold_slack_ns,0.06791
mud,max_delays_ns,8.68
mud,period_ns,8.6806
mud,power_mw,310.771
mud,setup_slack_ns,0.475554
mud,synth_cells,9160
mud,timed_endpoints,12053
mud,wire_length_um,2.94138e+06
mud_eco,bench_idle_end_ns,3.00205e+06
mud_eco,bench_idle_start_ns,2.82428e+06
mud_eco,bench_record_cycles,75528
mud_eco,cell_area_um2,361207
mud_eco,core_area_um2,1.43335e+07
mud_eco,die_area_um2,1.43983e+07
mud_eco,excepted_endpoints,1090
mud_eco,exceptions,16
mud_eco,hold_slack_ns,0.051106
mud_eco,max_delays_ns,8.68
mud_eco,period_ns,8.6806
mud_eco,power_mw,310.427
mud_eco,setup_slack_ns,0.025159
mud_eco,synth_cells,9143
mud_eco,timed_endpoints,11966
mud_eco,wire_length_um,3.04627e+06
mud_lane,bench_idle_end_ns,3.00114e+06
mud_lane,bench_idle_start_ns,2.82338e+06
mud_lane,bench_record_cycles,75528
mud_lane,cell_area_um2,1.07025e+06
mud_lane,core_area_um2,2.57332e+06
mud_lane,die_area_um2,2.60085e+06
mud_lane,excepted_endpoints,0
mud_lane,exceptions,4
mud_lane,hold_slack_ns,0.040483
mud_lane,period_ns,8.6806
mud_lane,power_mw,74.2656
mud_lane,setup_slack_ns,0.284222
mud_lane,synth_cells,56498
mud_lane,timed_endpoints,29776
mud_lane,wire_length_um,2.8464e+06
