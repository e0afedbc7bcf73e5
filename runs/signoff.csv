name,figure,value
amasya,bench_latency_cycles,15
amasya,bench_retire_cycles,2
amasya,cell_area_um2,579966
amasya,core_area_um2,4.22283e+06
amasya,die_area_um2,7.94948e+06
amasya,excepted_endpoints,13425
amasya,exceptions,31
amasya,hold_slack_ns,0.067112
amasya,max_delays_ns,10
amasya,period_ns,10
amasya,power_mw,143.973
amasya,setup_slack_ns,1.07335
amasya,synth_cells,23530
amasya,timed_endpoints,41821
amasya,wire_length_um,2.31864e+06
amasya_1_1,bench_latency_cycles,15
amasya_1_1,bench_retire_cycles,2
amasya_1_1,cell_area_um2,579966
amasya_1_1,core_area_um2,4.22283e+06
amasya_1_1,die_area_um2,7.94948e+06
amasya_1_1,excepted_endpoints,13433
amasya_1_1,exceptions,31
amasya_1_1,hold_slack_ns,0.066348
amasya_1_1,max_delays_ns,10
amasya_1_1,period_ns,10
amasya_1_1,power_mw,143.99
amasya_1_1,setup_slack_ns,1.07122
amasya_1_1,synth_cells,23531
amasya_1_1,timed_endpoints,41828
amasya_1_1,wire_length_um,2.33155e+06
amasya_2_1,bench_latency_cycles,15
amasya_2_1,bench_retire_cycles,2
amasya_2_1,cell_area_um2,786515
amasya_2_1,core_area_um2,5.16589e+06
amasya_2_1,die_area_um2,9.21393e+06
amasya_2_1,excepted_endpoints,16979
amasya_2_1,exceptions,31
amasya_2_1,hold_slack_ns,0.098826
amasya_2_1,max_delays_ns,8.333
amasya_2_1,period_ns,8.333
amasya_2_1,power_mw,198.938
amasya_2_1,setup_slack_ns,0.087453
amasya_2_1,synth_cells,32962
amasya_2_1,timed_endpoints,54315
amasya_2_1,wire_length_um,3.01343e+06
amasya_tags128,bench_latency_cycles,15
amasya_tags128,bench_retire_cycles,2
amasya_tags128,cell_area_um2,793949
amasya_tags128,core_area_um2,5.16589e+06
amasya_tags128,die_area_um2,9.21393e+06
amasya_tags128,excepted_endpoints,16979
amasya_tags128,exceptions,31
amasya_tags128,hold_slack_ns,0.082959
amasya_tags128,max_delays_ns,10
amasya_tags128,period_ns,10
amasya_tags128,power_mw,164.908
amasya_tags128,setup_slack_ns,0.889891
amasya_tags128,synth_cells,32970
amasya_tags128,timed_endpoints,54315
amasya_tags128,wire_length_um,3.03533e+06
