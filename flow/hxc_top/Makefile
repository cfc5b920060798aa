# Top level flow

LEVEL  := hxc_top
HERE   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON := $(abspath $(HERE)/../common)

# Slice abstract from the slice flow, or any other given on the command line
SLICE_LEF      ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice.lef)
SLICE_LIB_SLOW ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice_slow.lib)
SLICE_LIB_TYP  ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice_typ.lib)
SLICE_LIB_FAST ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice_fast.lib)
SLICE_GDS      ?= $(abspath $(HERE)/../../build/hxc_slice/results/6_final.gds)
SLICE_CLOCK_SLOW ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice_slow.clock)
SLICE_CLOCK_FAST ?= $(abspath $(HERE)/../../build/hxc_slice/hxc_slice_fast.clock)
export SLICE_LEF SLICE_LIB_SLOW SLICE_LIB_TYP SLICE_LIB_FAST SLICE_GDS SLICE_CLOCK_SLOW SLICE_CLOCK_FAST
KIT_SETTINGS = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYP) $(SLICE_LIB_FAST) $(SLICE_GDS) $(SLICE_CLOCK_SLOW) \
  $(SLICE_CLOCK_FAST)

# Check the slice abstract before any stage reads it
ifeq ($(filter clean,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(SLICE_LEF)),)
$(error no slice abstract $(SLICE_LEF): build the slice or give SLICE_LEF and SLICE_LIB_SLOW)
endif
endif

FLOORPLAN_SCRIPTS = $(HERE)/floorplan.py $(HERE)/place_slices.tcl $(HERE)/pins.tcl $(HERE)/pdn.tcl \
  $(HERE)/bumps.tcl $(COMMON)/scan_swap.tcl $(SLICE_LEF) $(SLICE_LIB_SLOW)
PLACE_SCRIPTS = $(HERE)/port_buffers.tcl $(HERE)/repeaters.tcl $(HERE)/stations.tcl $(HERE)/rows.tcl $(HERE)/stitch.tcl $(HERE)/repair_place.tcl $(COMMON)/scan_stitch.tcl
CTS_SCRIPTS   = $(COMMON)/output_buffers.tcl $(HERE)/clock_trunk.tcl $(HERE)/clock_balance.tcl $(HERE)/clock_common.tcl \
  $(HERE)/rows.tcl $(COMMON)/cts_repair.tcl $(SLICE_LIB_FAST) $(SLICE_CLOCK_SLOW)
ROUTE_SCRIPTS = $(COMMON)/route_eco.tcl $(HERE)/line_inputs.tcl $(HERE)/line_hold.tcl $(HERE)/clock_rebalance.tcl $(HERE)/clock_common.tcl \
  $(SLICE_CLOCK_SLOW) $(SLICE_CLOCK_FAST) $(SLICE_LIB_SLOW)
FINAL_SCRIPTS = $(HERE)/final_report_rc.tcl $(COMMON)/final_constraints.tcl $(SLICE_GDS)

# Station to slice port register skew is budgeted at 20 ps, so the tree is
# built to 15 and routing keeps the rest
CTS_MAX_SKEW = 15

FLOORPLAN_GENERATOR = python3 $(HERE)/floorplan.py --slice-lef $(SLICE_LEF) --tech-lef $(KIT_TECH_LEF) \
  --cell-lef $(KIT_SC_LEF) --out $(BUILD)/floorplan

# Timing views: no driving cells, and scan_en and test_mode free so that
# the views keep the scan arcs
ABSTRACT_SDC_SWITCHES = HXC_TIMING_VIEWS=1 HXC_SCAN_FREE=1

include $(HERE)/../../tools/flow.mk
include $(COMMON)/stages.mk

# Crossbar face demand on a global route of the placed top
.PHONY: faces
faces: $(REPORTS)/crossbar_faces.txt

$(REPORTS)/crossbar_faces.txt: $(RESULTS)/3_place.odb $(HERE)/crossbar_faces.tcl
	ODB=$(RESULTS)/3_place.odb TOP_FLOORPLAN_TCL=$(BUILD)/floorplan/floorplan.tcl \
	CONGESTION_REPORT=$(REPORTS)/crossbar_congestion.rpt \
	  $(PNR) $(HERE)/crossbar_faces.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@mv $@.log $@
	@sed -n '/^crossbar_faces:/p; /^Total /p' $@

# Timing of every bus at the slice pins of the routed top, one corner a
# session, then merged with the routed lengths into one table
PYTHON          ?= python3
BUS_RESULTS     ?= $(RESULTS)
BUS_SLICE_DEF   ?= $(abspath $(HERE)/../../build/hxc_slice/results/6_final.def)
BUS_DIR         ?= $(BUILD)/busplan
BUS_THREADS     ?= 2
BUS_CORNER_slow := ss
BUS_CORNER_fast := ff
BUS_SLICE_LIB_slow = $(SLICE_LIB_SLOW)
BUS_SLICE_LIB_fast = $(SLICE_LIB_FAST)

# The slice keeps fab_egr_sof on the egress bus for its width and order but
# reads it nowhere, so its view has no check there. The probe fails if a pin
# named here has one.
BUS_UNREAD_PINS ?= fab_egr_sof

.PHONY: bus-timing bus-timing-slow bus-timing-fast
bus-timing: bus-timing-slow bus-timing-fast
	@echo "bus-timing: merging lengths and timing"
	$(PYTHON) $(HERE)/bus_lengths.py $(BUS_RESULTS)/6_final.def --slice-def $(BUS_SLICE_DEF) \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)) \
	  --timing $(BUS_DIR)/bus_timing_slow.txt --timing $(BUS_DIR)/bus_timing_fast.txt --repeaters > $(BUS_DIR)/bus_table.txt
	@echo "bus-timing: table in $(BUS_DIR)/bus_table.txt"

bus-timing-slow bus-timing-fast: bus-timing-%:
	@mkdir -p $(BUS_DIR)
	@rm -f $(BUS_DIR)/bus_timing_$*.txt
	$(PYTHON) $(HERE)/bus_lengths.py --list-buses > $(BUS_DIR)/buses.txt
	@echo "$@: log in $(BUS_DIR)/$@.log"
	CORNER=$(BUS_CORNER_$*) LIB_FILES="$(filter-out %/hxc_slice_$*.lib,$(KIT_LIB_FILES_$*))" \
	SLICE_LIB=$(BUS_SLICE_LIB_$*) ODB=$(BUS_RESULTS)/6_final.odb SPEF=$(BUS_RESULTS)/6_final.spef \
	SDC_FILE=$(REPO)/constraints/hxc_top.func.sdc BUS_LIST=$(BUS_DIR)/buses.txt UNREAD_PINS='$(BUS_UNREAD_PINS)' \
	REPORT=$(BUS_DIR)/bus_timing_$*.txt \
	  $(OPENROAD_EXE) -no_init -threads $(BUS_THREADS) -exit $(HERE)/bus_timing.tcl > $(BUS_DIR)/$@.log 2>&1 \
	  || (grep '^bus_timing:\|^fault:' $(BUS_DIR)/$@.log | tail -25; exit 1)
	@grep '^bus_timing: corner' $(BUS_DIR)/bus_timing_$*.txt
