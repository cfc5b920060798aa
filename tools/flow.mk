# Flow tools

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Place and route, run by the stock flow in place of OpenROAD
OPENROAD_EXE := /usr/local/bin/laypnr

# Repair settings of the layout tool's own, sourced once the clock tree is built
LATE_TOOL_SETTINGS = REPAIR_SETTINGS_TCL=$(TOOLS_DIR)/repair.tcl $(CLOCK_TREE_ARGS)

# Clock tree bound on all skew, where a level sets CTS_MAX_SKEW (ps), and
# built without regard to the data paths. The tree builder otherwise spends
# skew on timing, across the slice ports too: at the top's tree stage the
# station-to-port-register skew was 52.5 ps at SS with timing and 37.1 ps
# without.
CLOCK_TREE_ARGS = $(if $(CTS_MAX_SKEW),CTS_ARGS='-repair_clock_nets -max_skew $(CTS_MAX_SKEW) -no_timing')

# Pictures and DEF reading for them, since the router draws none
PICTURE_EXE := openroad

# Synthesis
SYNTH_EXE     := gatesyn
SYNTH_SCRIPT  := $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS := 8
SYNTH_EFFORT  := medium

# Folder from which the constraints may source the port-budget helper
SYNTH_SDC_DIR := /opt/signoff

SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
