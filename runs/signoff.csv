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
tcd_1g6,bench_group_cycles,576
tcd_1g6,bench_idle_end_ns,11541
tcd_1g6,bench_idle_start_ns,7797
tcd_1g6,bench_load_end_ns,191566
tcd_1g6,bench_load_start_ns,188691
tcd_1g6,cell_area_um2,14712.3
tcd_1g6,core_area_um2,49042.5
tcd_1g6,die_area_um2,51015.6
tcd_1g6,excepted_endpoints,234
tcd_1g6,exceptions,12
tcd_1g6,hold_slack_ns,0.012536
tcd_1g6,max_delays_ns,10.625
tcd_1g6,period_ns,0.625
tcd_1g6,power_mw,185.741
tcd_1g6,setup_slack_ns,0.012219
tcd_1g6,synth_cells,81227
tcd_1g6,timed_endpoints,99166
tcd_1g6,wire_length_um,587517
tcd_1g6_eco1,bench_group_cycles,576
tcd_1g6_eco1,bench_idle_end_ns,11541
tcd_1g6_eco1,bench_idle_start_ns,7797
tcd_1g6_eco1,bench_load_end_ns,191566
tcd_1g6_eco1,bench_load_start_ns,188691
tcd_1g6_eco1,cell_area_um2,14738.9
tcd_1g6_eco1,core_area_um2,49042.5
tcd_1g6_eco1,die_area_um2,51015.6
tcd_1g6_eco1,excepted_endpoints,234
tcd_1g6_eco1,exceptions,12
tcd_1g6_eco1,hold_slack_ns,0.012536
tcd_1g6_eco1,max_delays_ns,10.625
tcd_1g6_eco1,period_ns,0.625
tcd_1g6_eco1,power_mw,185.784
tcd_1g6_eco1,setup_slack_ns,0.005019
tcd_1g6_eco1,synth_cells,81342
tcd_1g6_eco1,timed_endpoints,99222
tcd_1g6_eco1,wire_length_um,592469
tcd_eco1,bench_group_cycles,576
tcd_eco1,bench_idle_end_ns,12227
tcd_eco1,bench_idle_start_ns,8231
tcd_eco1,bench_load_end_ns,203692
tcd_eco1,bench_load_start_ns,200624
tcd_eco1,cell_area_um2,14487.4
tcd_eco1,core_area_um2,49042.5
tcd_eco1,die_area_um2,51015.6
tcd_eco1,excepted_endpoints,234
tcd_eco1,exceptions,12
tcd_eco1,hold_slack_ns,0.010226
tcd_eco1,max_delays_ns,10.6667
tcd_eco1,period_ns,0.66667
tcd_eco1,power_mw,173.283
tcd_eco1,setup_slack_ns,0.011542
tcd_eco1,synth_cells,80809
tcd_eco1,timed_endpoints,99222
tcd_eco1,wire_length_um,584907
