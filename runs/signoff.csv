name,figure,value
hxc_slice,bench_cell_fill_pct,95.8
hxc_slice,bench_cycles,35845
hxc_slice,bench_egress_gbps,2709.5
hxc_slice,bench_tdm_latency_cycles,10
hxc_slice,bench_tdm_latency_spread_cycles,0
hxc_slice,cell_area_um2,3274.62
hxc_slice,core_area_um2,6574.95
hxc_slice,die_area_um2,29507.6
hxc_slice,excepted_endpoints,0
hxc_slice,exceptions,4
hxc_slice,hold_slack_ns,0.011778
hxc_slice,period_ns,0.74
hxc_slice,power_mw,95.4742
hxc_slice,setup_slack_ns,0.018873
hxc_slice,synth_cells,16422
hxc_slice,timed_endpoints,18920
hxc_slice,wire_length_um,367341
hxc_top,bench_cell_fill_pct,95.8
hxc_top,bench_cycles,35845
hxc_top,bench_egress_gbps,2709.5
hxc_top,bench_tdm_latency_cycles,10
hxc_top,bench_tdm_latency_spread_cycles,0
hxc_top,cell_area_um2,13560
hxc_top,core_area_um2,336410
hxc_top,die_area_um2,353567
hxc_top,excepted_endpoints,1247
hxc_top,exceptions,23
hxc_top,hold_slack_ns,0.003604
hxc_top,max_delays_ns,12.74
hxc_top,period_ns,0.74
hxc_top,power_mw,790.632
hxc_top,setup_slack_ns,0.003796
hxc_top,synth_cells,37908
hxc_top,timed_endpoints,63956
hxc_top,wire_length_um,2.04787e+06
