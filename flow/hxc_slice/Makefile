# Slice partition flow

LEVEL  := hxc_slice
HERE   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON := $(abspath $(HERE)/../common)

# Outline, frozen with the RTL at the 262.710 x 112.320 um that 56%
# utilization gave. SLICE_OUTLINE= (empty) derives it from the netlist again.
SLICE_UTILIZATION ?= 56
SLICE_OUTLINE     ?= 262.710 112.320

# The fabric port registers may spread over 20 ps, so the tree is built to
# 15 ps of skew and routing keeps the rest. Without a bound the tree builder
# spent skew on timing across them: they spread over 20.2 ps at SS, the
# read data registers 12 ps after the egress input registers.
CTS_MAX_SKEW = 15

FLOORPLAN_SCRIPTS = $(HERE)/floorplan.py $(HERE)/floorplan.tcl $(HERE)/macros.tcl $(HERE)/tapcell.tcl \
  $(HERE)/pdn.tcl $(COMMON)/count_cells.py $(COMMON)/pins.tcl $(COMMON)/bands.tcl $(COMMON)/scan_swap.tcl
FLOORPLAN_SETTINGS = $(SLICE_UTILIZATION) $(SLICE_OUTLINE)
PLACE_SCRIPTS = $(HERE)/line_outputs.tcl $(COMMON)/scan_stitch.tcl
CTS_SCRIPTS   = $(COMMON)/output_buffers.tcl $(COMMON)/cts_repair.tcl
ROUTE_SCRIPTS = $(COMMON)/route_eco.tcl
FINAL_SCRIPTS = $(COMMON)/final_constraints.tcl
ROUTE_CHECKS  = $(REPORTS)/route_bands.txt

FLOORPLAN_GENERATOR = mkdir -p $(REPORTS) && python3 $(HERE)/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
  --lef $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) --utilization $(SLICE_UTILIZATION) \
  $(if $(strip $(SLICE_OUTLINE)),--outline $(SLICE_OUTLINE)) --output $(BUILD)/floorplan.mk \
  > $(REPORTS)/floorplan_outline.txt && cat $(REPORTS)/floorplan_outline.txt

# Timing views: scan_en and test_mode free so that the views keep the scan
# arcs, and no driving cells
ABSTRACT_SDC_SWITCHES = HXC_TIMING_VIEWS=1 HXC_SCAN_FREE=1

# The top clocks its stations by the fabric port registers' clock arrival,
# written beside each view
PORT_REGISTER_PORTS = fab_*

include $(HERE)/../../tools/flow.mk
include $(COMMON)/stages.mk
