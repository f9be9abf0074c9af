name,figure,value
hsp,bench_cycles_per_sample,2
hsp,bench_latency_cycles,15
hsp,bench_retune_cycles,27
hsp,cell_area_um2,415756
hsp,core_area_um2,884686
hsp,die_area_um2,3.38731e+06
hsp,excepted_endpoints,4266
hsp,exceptions,17
hsp,hold_slack_ns,0.134899
hsp,max_delays_ns,12.5
hsp,period_ns,12.5
hsp,power_mw,56.3712
hsp,setup_slack_ns,0.447679
hsp,synth_cells,36386
hsp,timed_endpoints,28896
hsp,wire_length_um,1.67923e+06
