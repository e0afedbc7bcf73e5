name,figure,value
amasya,bench_latency_cycles,15
amasya,bench_retire_cycles,2
amasya,cell_area_um2,585483
amasya,core_area_um2,4.22283e+06
amasya,die_area_um2,7.94948e+06
amasya,excepted_endpoints,13425
amasya,exceptions,31
amasya,hold_slack_ns,0.088167
amasya,max_delays_ns,10
amasya,period_ns,10
amasya,power_mw,144.001
amasya,setup_slack_ns,0.856291
amasya,synth_cells,23542
amasya,timed_endpoints,41821
amasya,wire_length_um,2.30632e+06
amasya_1_1,bench_latency_cycles,15
amasya_1_1,bench_retire_cycles,2
amasya_1_1,cell_area_um2,585483
amasya_1_1,core_area_um2,4.22283e+06
amasya_1_1,die_area_um2,7.94948e+06
amasya_1_1,excepted_endpoints,13433
amasya_1_1,exceptions,31
amasya_1_1,hold_slack_ns,0.067916
amasya_1_1,max_delays_ns,10
amasya_1_1,period_ns,10
amasya_1_1,power_mw,144.017
amasya_1_1,setup_slack_ns,0.845045
amasya_1_1,synth_cells,23515
amasya_1_1,timed_endpoints,41828
amasya_1_1,wire_length_um,2.31771e+06
amasya_2_1,bench_latency_cycles,15
amasya_2_1,bench_retire_cycles,2
amasya_2_1,cell_area_um2,787546
amasya_2_1,core_area_um2,5.16589e+06
amasya_2_1,die_area_um2,9.21393e+06
amasya_2_1,excepted_endpoints,16979
amasya_2_1,exceptions,31
amasya_2_1,hold_slack_ns,0.087717
amasya_2_1,max_delays_ns,8.333
amasya_2_1,period_ns,8.333
amasya_2_1,power_mw,199.85
amasya_2_1,setup_slack_ns,0.074185
amasya_2_1,synth_cells,32948
amasya_2_1,timed_endpoints,54315
amasya_2_1,wire_length_um,2.97978e+06
amasya_tags128,bench_latency_cycles,15
amasya_tags128,bench_retire_cycles,2
amasya_tags128,cell_area_um2,792241
amasya_tags128,core_area_um2,5.16589e+06
amasya_tags128,die_area_um2,9.21393e+06
amasya_tags128,excepted_endpoints,16979
amasya_tags128,exceptions,31
amasya_tags128,hold_slack_ns,0.082863
amasya_tags128,max_delays_ns,10
amasya_tags128,period_ns,10
amasya_tags128,power_mw,163.098
amasya_tags128,setup_slack_ns,0.676979
amasya_tags128,synth_cells,32975
amasya_tags128,timed_endpoints,54315
amasya_tags128,wire_length_um,3.07259e+06
