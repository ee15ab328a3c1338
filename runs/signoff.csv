name,figure,value
idc,bench_segment_cycles,10622
idc,bench_virus_end_ns,235893
idc,bench_virus_start_ns,144352
idc,bench_workload_cycles,43761
idc,cell_area_um2,448982
idc,core_area_um2,2.99657e+06
idc,die_area_um2,5.2946e+06
idc,excepted_endpoints,900
idc,exceptions,23
idc,hold_slack_ns,0.124248
idc,max_delays_ns,8
idc,period_ns,8.62
idc,power_mw,31.2574
idc,setup_slack_ns,0.417964
idc,synth_cells,16731
idc,timed_endpoints,61646
idc,wire_length_um,1.73629e+06
idc-1v2,bench_segment_cycles,10622
idc-1v2,bench_virus_end_ns,235893
idc-1v2,bench_virus_start_ns,144352
idc-1v2,bench_workload_cycles,43761
idc-1v2,cell_area_um2,474016
idc-1v2,core_area_um2,2.99657e+06
idc-1v2,die_area_um2,5.2946e+06
idc-1v2,excepted_endpoints,664
idc-1v2,exceptions,25
idc-1v2,hold_slack_ns,0.118866
idc-1v2,max_delays_ns,8.6
idc-1v2,period_ns,8.62
idc-1v2,power_mw,36.8595
idc-1v2,setup_slack_ns,0.508396
idc-1v2,synth_cells,19177
idc-1v2,timed_endpoints,46966
idc-1v2,wire_length_um,1.79574e+06
