# Top level settings for the stock flow

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME ?= hxc_top
export PLATFORM     = asap7
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export WORK_HOME   ?= $(abspath $(TOP_FLOW_DIR)/../../build/hxc_top)

# Slices as hardened blocks, with the timing view of the corner in use
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS  = $(SLICE_GDS)
SLICE_LIB_WC = $(SLICE_LIB_SLOW)
SLICE_LIB_TC = $(SLICE_LIB_TYP)
SLICE_LIB_BC = $(SLICE_LIB_FAST)
export ADDITIONAL_LIBS = $(SLICE_LIB_$(CORNER))

# Die and core from the slice outline, written by floorplan.py
export TOP_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk

# Floorplan: slices, pins, grid and bumps
export SLICE_HALO          = 1.0
export MACRO_ROWS_HALO_X   = $(SLICE_HALO)
export MACRO_ROWS_HALO_Y   = $(SLICE_HALO)
export MACRO_PLACE_HALO    = $(SLICE_HALO) $(SLICE_HALO)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_slices.tcl
export STATION_BAND        = 12.0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/bumps.tcl

# Top signals use M1 to M7, and M8 and M9 carry only supply
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: sixteen chains in the spine, of at most 1,000 flops, none ending on a
# synchronizer's first stage
export SCAN_SWAP          = DFFHQN SDFH
export SCAN_CHAINS        = 16
export SCAN_MAX_LENGTH    = 1000
export SCAN_ENABLE        = scan_en
export SCAN_IN            = scan_in
export SCAN_OUT           = scan_out
export SCAN_NO_LAST       = */stage1*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L

# Leave scan_en and test_mode free in the flow's constraints, so that shift
# paths get hold repair; the sign-off modes hold them by case analysis
export HXC_SCAN_FREE = 1
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl

# Placement. Every pin is fixed at the floorplan, so the stock flow skips its
# placement without pins, and the chains are stitched after the first global
# placement with pins.
export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl

# Fabric plan: one repeater on each fabric pin of an outer slice, in the row
# channel within 1 um of its pin (repeaters.tcl, sourced with the port
# buffers), and every station register in its band within 2 um of the pin
# that it serves (stations.tcl, sourced before the chains are stitched)
export FABRIC_REPEATER       = BUFx12f_ASAP7_75t_L
export FABRIC_REPEATER_SHIFT = 1.0
export STATION_SHIFT         = 2.0

# Port buffers, put in by port_buffers.tcl in place of the stock step. Line
# outputs have 20 ps between the slice and the port at the slow corner,
# which only the strongest SLVT buffers come near.
export DONT_BUFFER_PORTS  = 1
export PORT_INPUT_BUFFER  = BUFx4_ASAP7_75t_SL
export PORT_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_SL

# Clock tree. clock_trunk.tcl builds the core clock's trunk from the port to
# a leaf driver beside each slice, with a station branch under each leaf and
# a spine branch at the centre, and the tree builder builds only under the
# branches and on clk_ahb. clock_balance.tcl then brings the leaves together
# and each branch to the slices' port register clock arrival, before the
# repair. Timing repair waits for the tree, so that the port budgets count
# from it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export SLICE_MACRO       = hxc_slice
export SLICE_CLOCK_PIN   = clk_core
export CLOCK_TRUNK_CELL  = BUFx16f_ASAP7_75t_R
export CLOCK_LEAF_CELL   = BUFx12f_ASAP7_75t_R
export CLOCK_PIN_CELL    = BUFx12f_ASAP7_75t_R
export CLOCK_BRANCH_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_OTHER_ROOTS = clk_ahb
export CLOCK_RESET_STATIONS = column_rst_n\\?\[(\d+)\\?\]
export CLOCK_BALANCE_TOLERANCE = 3
# A branch's delay line stops this far (ps) before its target, and every
# group's own trim, at least one buffer, makes up the rest
export CLOCK_TRIM_ALLOWANCE = 20
# The balance on the routed wires holds FF to its target within this (ps)
# before it gives up SS for it
export CLOCK_FAST_ALLOWANCE = 8
export CLOCK_TRIM_CELLS  = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The balance on the routed wires may also take SLVT, whose delay falls
# less from SS to FF, to bring both corners to their targets
export CLOCK_ROUTED_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CLOCK_HEAD_CELLS  = BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 6
export CLOCK_WIRE_LAYER  = M5

# Routing. Hold is repaired again on the extracted wires, with the fabric
# nets free, since the station-to-slice skew exceeds what they hold unaided.
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON_DIR)/route_eco.tcl
export ROUTE_HOLD_MARGIN     = 6
# Sign-off picks the register that the port delays count from in each corner
# alone, and this two-corner repair picks one for both, up to 3 ps off at the
# line inputs: repair setup to a margin that covers it
export ROUTE_SETUP_MARGIN    = 5
# Line inputs trade hold cells and port buffer sizes between the corners.
# The even slices' line inputs, whose hold sign-off reads 1.4 to 12.8 ps
# worse than this flow, are repaired with an allowance (line_hold.tcl); on
# the odd slices the two agree within 2.6 ps, and the allowance only cost
# them setup.
export ROUTE_PORTS_TCL       = $(TOP_FLOW_DIR)/line_inputs.tcl
export ROUTE_CONSTRAINTS_TCL = $(TOP_FLOW_DIR)/line_hold.tcl
export LINE_INPUT_HOLD_PORTS = ing0* egr0* ing2* egr2* ing4* egr4* ing6* egr6*
export LINE_INPUT_HOLD_ALLOWANCE = 12
export LINE_INPUT_PORTS      = ing* egr*
export LINE_INPUT_BUFFERS    = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
# The hops over the inner slices stay as planned: hold cells go on the short
# nets between repeaters and pins, where a hold cell can't drive a hop
export ROUTE_KEEP_NETS       = fab_repeater_*_hop
# A kept hop whose load the placement moved far off may exceed the 320 ps
# slew bound (347 ps on one hop in the top of 56834f6): buffer it above 290
export ROUTE_KEPT_SLEW       = 290
# The clock's trims and delay lines are sized again on the routed wires
export ROUTE_CLOCK_TCL       = $(TOP_FLOW_DIR)/clock_rebalance.tcl

# Final report. The platform gives M8 and M9 no resistance.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_rc.tcl
