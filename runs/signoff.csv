name,figure,value
hxc_slice,bench_cell_fill_pct,95.7
hxc_slice,bench_cycles,42956
hxc_slice,bench_egress_gbps,2708.3
hxc_slice,bench_tdm_latency_cycles,10
hxc_slice,bench_tdm_latency_spread_cycles,0
hxc_slice,cell_area_um2,3229.99
hxc_slice,core_area_um2,6574.95
hxc_slice,die_area_um2,29507.6
hxc_slice,excepted_endpoints,0
hxc_slice,exceptions,4
hxc_slice,hold_slack_ns,0.009479
hxc_slice,period_ns,0.74
hxc_slice,power_mw,94.9658
hxc_slice,setup_slack_ns,0.024092
hxc_slice,synth_cells,16523
hxc_slice,timed_endpoints,18928
hxc_slice,wire_length_um,386477
hxc_top,bench_cell_fill_pct,95.7
hxc_top,bench_cycles,42956
hxc_top,bench_egress_gbps,2708.3
hxc_top,bench_tdm_latency_cycles,10
hxc_top,bench_tdm_latency_spread_cycles,0
hxc_top,cell_area_um2,13287.6
hxc_top,core_area_um2,336410
hxc_top,die_area_um2,353567
hxc_top,excepted_endpoints,1151
hxc_top,exceptions,23
hxc_top,hold_slack_ns,0.003149
hxc_top,max_delays_ns,12.74
hxc_top,period_ns,0.74
hxc_top,power_mw,789.287
hxc_top,setup_slack_ns,0.008675
hxc_top,synth_cells,38085
hxc_top,timed_endpoints,63988
hxc_top,wire_length_um,2.04035e+06
