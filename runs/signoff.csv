name,figure,value
hxc_top,bench_cell_fill_pct,95.8
hxc_top,bench_cycles,35845
hxc_top,bench_egress_gbps,2709.5
hxc_top,bench_tdm_latency_cycles,10
hxc_top,bench_tdm_latency_spread_cycles,0
hxc_top,cell_area_um2,12086.9
hxc_top,core_area_um2,336410
hxc_top,die_area_um2,353567
hxc_top,excepted_endpoints,1247
hxc_top,exceptions,22
hxc_top,hold_slack_ns,0.001632
hxc_top,max_delays_ns,12.74
hxc_top,period_ns,0.74
hxc_top,power_mw,25.791
hxc_top,setup_slack_ns,0.005964
hxc_top,synth_cells,37893
hxc_top,timed_endpoints,63876
hxc_top,wire_length_um,2.01133e+06
