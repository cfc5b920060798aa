# Forssa-HXC slice partition (hxc_slice)
include = "signoff/hxc_slice.limits.toml"
design = "designs/hxc_slice.json"

[files]
synth = "build/hxc_slice/results/1_2_yosys.v"
def = "build/hxc_slice/results/6_final.def"
gds = "build/hxc_slice/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hxc_slice.func.sdc"]
vars = { HXC_SCAN_FREE = "0", HXC_TIMING_VIEWS = "0" }   # the flow's switches, off here even where make exports them

[[mode]]
name = "shift"
sdc = ["constraints/hxc_slice.shift.sdc"]

# Port budgets of the slice
[[timing.port]]
name = ["ing_*", "egr_*"]               # line edge: 330 ps outside, 30 ps in the top's port buffer (23 ps seen)
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["fab_*", "rst_core_n"]          # fabric edge, registered on both sides, one station away
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30                            # about 200 um of M7 to the station

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_L"

# SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["fab_egr_sof"]
reason = "the egress marks calendar slot 0 from the slice's own frame timer, so the station's start-of-frame flag, kept on the bus for its width and order, feeds no logic"
