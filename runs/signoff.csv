name,figure,value
tcd,bench_group_cycles,576
tcd,bench_idle_end_ns,5397
tcd,bench_idle_start_ns,1402
tcd,bench_load_end_ns,203692
tcd,bench_load_start_ns,200624
tcd,cell_area_um2,14732.4
tcd,core_area_um2,49097
tcd,die_area_um2,51069.6
tcd,excepted_endpoints,234
tcd,exceptions,12
tcd,hold_slack_ns,0.011415
tcd,max_delays_ns,10.6667
tcd,period_ns,0.66667
tcd,power_mw,172.147
tcd,setup_slack_ns,0.011359
tcd,synth_cells,80097
tcd,timed_endpoints,99166
tcd,wire_length_um,581123
