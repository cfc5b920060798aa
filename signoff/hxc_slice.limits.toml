# Forssa-HXC slice partition (hxc_slice): the specification's limits.
kind = "block"
kit = "asap7"
cells = 58000                       # ceiling: twice the planned 29,000 cells of one slice

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.740                   # 1.35 GHz core clock at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]     # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[limits]
ir_drop_pct = 0.5                   # the slice's share of the 3% static drop; the top holds 2.5

[routing]
top_layer = "M6"                    # slices route M1-M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0      # estimate per 256x128 macro
macro_mw.fakeram7_256x32 = 1.0      # estimate per 256x32 macro

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 262.710 x 112.320 um at 56% utilization
max = 29508
