name,figure,value
hsp,bench_cycles_per_sample,2
hsp,bench_latency_cycles,15
hsp,bench_retune_cycles,21
hsp,cell_area_um2,415741
hsp,core_area_um2,3.3346e+06
hsp,die_area_um2,3.39475e+06
hsp,excepted_endpoints,4248
hsp,exceptions,17
hsp,hold_slack_ns,0.114365
hsp,max_delays_ns,12.5
hsp,period_ns,12.5
hsp,power_mw,35.9693
hsp,setup_slack_ns,0.67891
hsp,synth_cells,35985
hsp,timed_endpoints,28042
hsp,wire_length_um,1.78699e+06
