# Slice partition settings for the stock flow

SLICE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME ?= hxc_slice
export PLATFORM     = asap7
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Outline and macro channels, written by floorplan.py from the netlist
-include $(FLOW_BUILD_DIR)/floorplan.mk

# Floorplan
export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export TAPCELL_TCL         = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# Slice signals stay on M1 to M6, and the top keeps a third of M6: bands of
# 30 tracks in every 90, over the whole slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export RESERVED_LAYER    = M6
export RESERVED_PERIOD   = 90
export RESERVED_TRACKS   = 30

# Scan: eight chains of at most 1,000 flops, none ending on a synchronizer's
# first stage
export SCAN_SWAP        = DFFHQN SDFH
export SCAN_CHAINS      = 8
export SCAN_MAX_LENGTH  = 1000
export SCAN_ENABLE      = scan_en
export SCAN_IN          = scan_in
export SCAN_OUT         = scan_out
export SCAN_NO_LAST     = */stage1*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L

# Leave scan_en and test_mode free in the layout's constraints, so that the
# shift paths get hold repair
export HXC_SCAN_FREE = 1

# Placement. The pins are placed with the floorplan, so the first global
# placement is the timing-driven one. After it each line output register is
# packed beside its pin, with its output inverter as the port's driver, and
# then the chains are stitched (line_outputs.tcl).
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/line_outputs.tcl

# Line output registers and their drivers. The LVT SDFHx1 reaches the pin
# about 30 ps sooner at SS than the RVT one. SDFHx4 is 20 ps faster still,
# but with it the slice's tree came out 30 ps longer (latency 273 to 284 ps
# against 241 to 247 ps), and the top's stations follow that latency. Each
# port takes the inverter of the list with the most slack at its load, and
# each register's step in its chain gets a buffer of its own.
export LINE_OUTPUT_PORTS       = ing_* egr_*
export LINE_OUTPUT_REGISTER    = SDFHx1_ASAP7_75t_L
export LINE_OUTPUT_DRIVERS     = INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L
export LINE_OUTPUT_SCAN_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree. The SRAM clock pins stay on the net, and the tree builder
# gives each a leaf buffer of its own on the register tree, balanced with
# the registers. Hung on the nearest register leaf after the tree instead,
# a pin came 190 ps late, since the pins lie 85 um above the last row.
# Timing repair waits for the tree, so that the port budgets count from it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(FLOW_COMMON_DIR)/output_buffers.tcl
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/cts_repair.tcl
export PORT_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_R

# Repair hold 6 ps past zero, which flat timing across the levels takes
# from the slice's own figure
export HOLD_SLACK_MARGIN = 6

# Routing. Hold is repaired again on the extracted wires: repaired on the
# estimated ones alone, ing_data[229] missed hold by 2.1 ps at FF in
# sign-off.
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON_DIR)/route_eco.tcl
export ROUTE_HOLD_MARGIN     = 6
export ROUTE_SETUP_MARGIN    = 5
# Keep the nets from the line output registers to their drivers, as before
# routing, so that no hold cell goes between them
export ROUTE_KEEP_NETS       = line_output_*

# Final report, from the register that sign-off counts the ports from
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON_DIR)/final_constraints.tcl
