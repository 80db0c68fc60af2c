name,figure,value
tcd,bench_group_cycles,576
tcd,bench_idle_end_ns,12227
tcd,bench_idle_start_ns,8231
tcd,bench_load_end_ns,203692
tcd,bench_load_start_ns,200624
tcd,cell_area_um2,14468.9
tcd,core_area_um2,49042.5
tcd,die_area_um2,51015.6
tcd,excepted_endpoints,234
tcd,exceptions,12
tcd,hold_slack_ns,0.012169
tcd,max_delays_ns,10.6667
tcd,period_ns,0.66667
tcd,power_mw,173.262
tcd,setup_slack_ns,0.010932
tcd,synth_cells,80097
tcd,timed_endpoints,99166
tcd,wire_length_um,580394
