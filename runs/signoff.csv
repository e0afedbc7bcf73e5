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
