name,figure,value
hsp,bench_cycles_per_sample,2
hsp,bench_latency_cycles,15
hsp,bench_retune_cycles,21
hsp,cell_area_um2,409135
hsp,core_area_um2,3.3346e+06
hsp,die_area_um2,3.39475e+06
hsp,excepted_endpoints,11944
hsp,exceptions,22
hsp,hold_slack_ns,0.122132
hsp,max_delays_ns,12.5
hsp,period_ns,12.5
hsp,power_mw,37.3423
hsp,setup_slack_ns,2.53214
hsp,synth_cells,36614
hsp,timed_endpoints,46882
hsp,wire_length_um,1.80612e+06
hsp_100,bench_cycles_per_sample,2
hsp_100,bench_latency_cycles,15
hsp_100,bench_retune_cycles,21
hsp_100,cell_area_um2,409135
hsp_100,core_area_um2,3.3346e+06
hsp_100,die_area_um2,3.39475e+06
hsp_100,excepted_endpoints,11944
hsp_100,exceptions,22
hsp_100,hold_slack_ns,0.122132
hsp_100,max_delays_ns,10
hsp_100,period_ns,10
hsp_100,power_mw,42.5523
hsp_100,setup_slack_ns,0.318238
hsp_100,synth_cells,36614
hsp_100,timed_endpoints,46882
hsp_100,wire_length_um,1.80612e+06
hsp_compact,bench_cycles_per_sample,2
hsp_compact,bench_latency_cycles,15
hsp_compact,bench_retune_cycles,21
hsp_compact,cell_area_um2,402682
hsp_compact,core_area_um2,1.86251e+06
hsp_compact,die_area_um2,2.9282e+06
hsp_compact,excepted_endpoints,11934
hsp_compact,exceptions,22
hsp_compact,hold_slack_ns,0.105807
hsp_compact,max_delays_ns,12.5
hsp_compact,period_ns,12.5
hsp_compact,power_mw,32.9335
hsp_compact,setup_slack_ns,1.14464
hsp_compact,synth_cells,32778
hsp_compact,timed_endpoints,46612
hsp_compact,wire_length_um,1.57849e+06
