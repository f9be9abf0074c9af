name,figure,value
hsp,bench_cycles_per_sample,2
hsp,bench_latency_cycles,15
hsp,bench_retune_cycles,21
hsp,cell_area_um2,412842
hsp,core_area_um2,3.3346e+06
hsp,die_area_um2,3.39475e+06
hsp,excepted_endpoints,12182
hsp,exceptions,22
hsp,hold_slack_ns,0.110923
hsp,max_delays_ns,12.5
hsp,period_ns,12.5
hsp,power_mw,36.7305
hsp,setup_slack_ns,2.65067
hsp,synth_cells,36340
hsp,timed_endpoints,46435
hsp,wire_length_um,1.79589e+06
hsp_100,bench_cycles_per_sample,2
hsp_100,bench_latency_cycles,15
hsp_100,bench_retune_cycles,21
hsp_100,cell_area_um2,412842
hsp_100,core_area_um2,3.3346e+06
hsp_100,die_area_um2,3.39475e+06
hsp_100,excepted_endpoints,12182
hsp_100,exceptions,22
hsp_100,hold_slack_ns,0.110923
hsp_100,max_delays_ns,10
hsp_100,period_ns,10
hsp_100,power_mw,41.7888
hsp_100,setup_slack_ns,0.628325
hsp_100,synth_cells,36340
hsp_100,timed_endpoints,46435
hsp_100,wire_length_um,1.79589e+06
hsp_compact,bench_cycles_per_sample,2
hsp_compact,bench_latency_cycles,15
hsp_compact,bench_retune_cycles,21
hsp_compact,cell_area_um2,392021
hsp_compact,core_area_um2,1.86251e+06
hsp_compact,die_area_um2,2.9282e+06
hsp_compact,excepted_endpoints,12180
hsp_compact,exceptions,22
hsp_compact,hold_slack_ns,0.126491
hsp_compact,max_delays_ns,12.5
hsp_compact,period_ns,12.5
hsp_compact,power_mw,31.8386
hsp_compact,setup_slack_ns,0.814165
hsp_compact,synth_cells,32627
hsp_compact,timed_endpoints,46169
hsp_compact,wire_length_um,1.57799e+06
