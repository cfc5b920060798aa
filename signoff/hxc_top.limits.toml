# Forssa-HXC cross-connect top (hxc_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 72000                       # ceiling: twice the planned 36,000 cells of the top's own logic

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.740                   # 1.35 GHz core clock at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]     # hold, setup

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.0                     # 500 MHz system fabric clock, asynchronous to clk_core
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "ing*"                       # line ingress ports; the framers abut
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr*"                       # line egress ports; the framers abut
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"                      # AHB-Lite slave port on clk_ahb
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3% static drop; each slice holds 0.5

[routing]
top_layer = "M7"                    # the top routes signals on M1-M7
top_supply_layer = "M9"             # M8 and M9 carry power

[[goal]]
figure = "bench_cell_fill_pct"      # FIGURE cell_fill_pct: cell words over free egress slots, half the calendar TDM, saturated uniform cells
min = 85

[[goal]]
figure = "bench_egress_gbps"        # FIGURE egress_gbps: words leaving all egress ports in that run, 256 bits each, at the bench's period
min = 2400

[[goal]]
figure = "bench_tdm_latency_cycles" # FIGURE tdm_latency_cycles: most cycles from arbiter slot issue to egress output register, over every bank-egress pair
max = 11

[[goal]]
figure = "bench_tdm_latency_spread_cycles"  # FIGURE tdm_latency_spread_cycles: most minus least of those latencies, with and without cell load
max = 0

[[goal]]
figure = "die_area_um2"             # die fixed at RTL freeze: 567.378 x 623.160 um, eight slices, 12 um channels, 120 um spine, 15 um edge strips
max = 353568
