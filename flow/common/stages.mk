# Level stages

COMMON_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO       := $(abspath $(COMMON_DIR)/../..)
LEVEL_DIR  := $(REPO)/flow/$(LEVEL)
BUILD      ?= $(REPO)/build/$(LEVEL)
RESULTS    := $(BUILD)/results
REPORTS    := $(BUILD)/reports
LOGS       := $(BUILD)/logs

TOP       ?= $(LEVEL)
NUM_CORES ?= 8
SDC       ?= $(firstword $(wildcard $(REPO)/constraints/$(LEVEL).func.sdc) $(BUILD)/own.sdc)
DESIGN_JSON ?= $(REPO)/designs/$(LEVEL).json
RTL_FILES   ?= $(addprefix $(REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

# The kit's small and DFFHQx4 cells are barred on the command line, since the
# platform overwrites its own list. Scan flops are barred in synthesis only.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE ?= $(DONT_USE_CELLS) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_DIR)/config.mk DESIGN_NAME=$(TOP) \
  WORK_HOME=$(BUILD) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(LOGS) OBJECTS_DIR=$(BUILD)/objects \
  FLOW_BUILD_DIR=$(BUILD) FLOW_COMMON_DIR=$(COMMON_DIR) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  SDC_FILE=$(SDC) SYNTH_NETLIST_FILES=$(BUILD)/synth/netlist.v \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

PNR = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place report picture final-picture abstract cts grt route final all clean FORCE
all: place

# Write a stage's input sums, and touch the file only if one changed, so
# that a stage is redone when the content of its inputs changes and never
# for a date alone
define stage_inputs
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed" >&2; fi
endef

# Kit files, as the stock flow resolves them for this level, and the Liberty
# of each corner for the timing views. KIT_SETTINGS holds the level's own
# settings that the stock flow reads, such as the paths of a block's views.
VIEW_CORNERS := slow:WC typ:TC fast:BC
$(eval $(call stage_inputs,kit,$(LEVEL_DIR)/config.mk $(COMMON_DIR)/stages.mk,$(KIT_SETTINGS) $(VIEW_CORNERS)))

$(BUILD)/kit.mk: $(BUILD)/kit.inputs
	@mkdir -p $(@D)
	@$(ORFS) print-LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-PLATFORM_DIR \
	  print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT \
	  | sed -n 's/^\([A-Z_]*\): /KIT_\1 := /p' > $@.new
	@$(foreach view,$(VIEW_CORNERS),$(ORFS) CORNER=$(word 2,$(subst :, ,$(view))) print-LIB_FILES \
	  | sed -n 's/^LIB_FILES: /KIT_LIB_FILES_$(word 1,$(subst :, ,$(view))) := /p' >> $@.new;)
	@mv $@.new $@

include $(BUILD)/kit.mk

# Synthesis, which reads every Liberty and LEF of the kit, a block's views too
SYNTH_INPUTS = $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(LEVEL_DIR)/config.mk \
  $(BUILD)/kit.mk $(KIT_LIB_FILES) $(KIT_TECH_LEF) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)
$(eval $(call stage_inputs,synth,$(SYNTH_INPUTS),$(TOP) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CMD) $(SYNTH_THREADS) $(SYNTH_SDC_DIR)))

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/synth $(RESULTS)
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.txt
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files, log in $(BUILD)/synth/synth.log"
	SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_FILE_LIST=$(BUILD)/synth/files.txt \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_LIBS='$(KIT_LIB_FILES)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)' \
	SYNTH_TIE_HIGH='$(KIT_TIEHI_CELL_AND_PORT)' SYNTH_TIE_LOW='$(KIT_TIELO_CELL_AND_PORT)' \
	  $(SYNTH_CMD) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	cp $(BUILD)/synth/netlist.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	python3 $(COMMON_DIR)/count_cells.py $(RESULTS)/1_2_yosys.v $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS) \
	  > $(REPORTS)/synth_count.txt
	@cat $(REPORTS)/synth_count.txt

# Floorplan
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LEVEL_DIR)/config.mk \
  $(FLOORPLAN_SCRIPTS) $(COMMON_DIR)/stages.mk
$(eval $(call stage_inputs,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE_CELLS) $(FLOORPLAN_SETTINGS)))

floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def

$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc: $(RESULTS)/1_synth.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.inputs | $(RESULTS)/1_synth.odb
	$(FLOORPLAN_GENERATOR)
	$(ORFS) do-floorplan

# Placement
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(LEVEL_DIR)/config.mk $(PLACE_SCRIPTS) $(COMMON_DIR)/stages.mk
$(eval $(call stage_inputs,place,$(PLACE_INPUTS),$(DONT_USE_CELLS) $(PLACE_SETTINGS)))

place: floorplan $(RESULTS)/3_place.odb $(RESULTS)/3_place.def report picture

$(RESULTS)/3_place.odb: $(BUILD)/place.inputs
	$(ORFS) do-place

# Clock tree and later stages repair at the slow and the fast corner, and
# read the constraints again once the tree is built
LATE_SETTINGS = CORNERS='slow fast' SLOW_LIB_FILES='$(KIT_LIB_FILES_slow)' FAST_LIB_FILES='$(KIT_LIB_FILES_fast)' \
  LAYOUT_SDC=$(SDC) OPENROAD_EXE=$(OPENROAD_EXE) $(LATE_TOOL_SETTINGS)
LATE_INPUTS = $(LEVEL_DIR)/config.mk $(COMMON_DIR)/stages.mk $(TOOLS_DIR)/repair.tcl $(BUILD)/kit.mk \
  $(KIT_LIB_FILES_slow) $(KIT_LIB_FILES_fast)

# Clock tree
CTS_INPUTS = $(RESULTS)/3_place.odb $(SDC) $(LATE_INPUTS) $(CTS_SCRIPTS)
$(eval $(call stage_inputs,cts,$(CTS_INPUTS),$(DONT_USE_CELLS) $(LATE_SETTINGS)))

cts: $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(BUILD)/cts.inputs
	@echo "cts: log in $(LOGS)/4_1_cts.log"
	$(ORFS) $(LATE_SETTINGS) do-cts

# Global route, to be judged before the detailed route
GRT_INPUTS = $(RESULTS)/4_cts.odb $(LATE_INPUTS) $(GRT_SCRIPTS)
$(eval $(call stage_inputs,grt,$(GRT_INPUTS),$(DONT_USE_CELLS) $(LATE_SETTINGS)))

grt: $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.odb: $(BUILD)/grt.inputs
	@echo "grt: log in $(LOGS)/5_1_grt.log"
	$(ORFS) $(LATE_SETTINGS) do-5_1_grt

# Detailed route with antenna repair
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(LATE_INPUTS) $(ROUTE_SCRIPTS)
$(eval $(call stage_inputs,route,$(ROUTE_INPUTS),$(LATE_SETTINGS)))

route: grt $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.def $(ROUTE_CHECKS)

$(RESULTS)/5_2_route.odb: $(BUILD)/route.inputs
	@echo "route: log in $(LOGS)/5_2_route.log"
	$(ORFS) $(LATE_SETTINGS) do-5_2_route

# Check that no wire entered the tracks kept for the level above
$(REPORTS)/route_bands.txt: $(RESULTS)/5_2_route.odb $(COMMON_DIR)/check_bands.tcl
	ODB=$< RESERVED_LAYER=$$($(ORFS) print-RESERVED_LAYER | sed -n 's/^RESERVED_LAYER: //p') \
	  $(PNR) $(COMMON_DIR)/check_bands.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@mv $@.log $@
	@sed -n '/^bands:/p' $@

# Fill cells, final database, netlist, parasitics and GDS
FINAL_INPUTS = $(RESULTS)/5_2_route.odb $(LATE_INPUTS) $(FINAL_SCRIPTS)
$(eval $(call stage_inputs,final,$(FINAL_INPUTS),$(LATE_SETTINGS)))

final: route $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(BUILD)/final.inputs
	@echo "final: logs in $(LOGS)/5_3_fillcell.log, 6_report.log and 6_1_merge.log"
	$(ORFS) $(LATE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	@ls $(RESULTS)/6_final.def $(RESULTS)/6_final.v $@

$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds

# DEF of each stage, for OpenROAD and for sign-off's early checks
$(RESULTS)/%.def: $(RESULTS)/%.odb $(COMMON_DIR)/write_def.tcl
	ODB=$< DEF=$@ $(PNR) $(COMMON_DIR)/write_def.tcl > $(LOGS)/$*_def.log 2>&1 || (tail -20 $(LOGS)/$*_def.log; exit 1)

# Placed timing, utilization and picture
report: $(REPORTS)/place_timing.txt

$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb $(COMMON_DIR)/report_place.tcl $(SDC)
	ODB=$(RESULTS)/3_place.odb SDC_FILE=$(SDC) PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	LIB_FILES='$(KIT_LIB_FILES)' $(PNR) $(COMMON_DIR)/report_place.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)
	@mv $@.log $@
	@sed -n '/^report:/p' $@

picture: $(BUILD)/$(LEVEL)_place.png

$(BUILD)/$(LEVEL)_place.png: $(RESULTS)/3_place.def $(COMMON_DIR)/picture.tcl
	DEF=$(RESULTS)/3_place.def LEFS='$(KIT_TECH_LEF) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)' IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -exit $(COMMON_DIR)/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	@echo "picture: $@"

# Picture of the final layout
final-picture: $(BUILD)/$(LEVEL)_final.png

$(BUILD)/$(LEVEL)_final.png: $(RESULTS)/6_final.def $(COMMON_DIR)/picture.tcl
	DEF=$(RESULTS)/6_final.def LEFS='$(KIT_TECH_LEF) $(KIT_SC_LEF) $(KIT_ADDITIONAL_LEFS)' IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -exit $(COMMON_DIR)/picture.tcl \
	  > $(LOGS)/final_picture.log 2>&1 || (tail -20 $(LOGS)/final_picture.log; exit 1)
	@echo "picture: $@"

# Abstract of a hardened level, from the routed database, or from the
# placed one with ABSTRACT_SOURCE=3_place: the LEF and a Liberty view of each
# corner, each view in a session of its own with only its corner loaded. The
# source is not chosen by which files exist when make starts, since on an
# empty build that summed the placed database while the views were written
# from the routed one, and the next make wrote them again.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_SPEF    = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(RESULTS)/6_final.spef)
ABSTRACT_VIEWS = $(BUILD)/$(LEVEL).lef $(foreach view,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(word 1,$(subst :, ,$(view))).lib)
ABSTRACT_INPUTS = $(RESULTS)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_SPEF) $(SDC) \
  $(COMMON_DIR)/abstract_lef.tcl $(COMMON_DIR)/abstract_view.tcl $(COMMON_DIR)/pins.tcl $(COMMON_DIR)/stages.mk $(BUILD)/kit.mk \
  $(foreach view,$(VIEW_CORNERS),$(KIT_LIB_FILES_$(word 1,$(subst :, ,$(view)))))
$(eval $(call stage_inputs,abstract,$(ABSTRACT_INPUTS),$(ABSTRACT_SOURCE) $(ABSTRACT_SDC_SWITCHES) $(PORT_REGISTER_PORTS)))

abstract: $(ABSTRACT_VIEWS)

$(BUILD)/$(LEVEL).lef: $(BUILD)/abstract.inputs
	@mkdir -p $(LOGS)
	ODB=$(RESULTS)/$(ABSTRACT_SOURCE).odb LEF=$@ \
	  $(PNR) $(COMMON_DIR)/abstract_lef.tcl > $(LOGS)/abstract_lef.log 2>&1 || (tail -20 $(LOGS)/abstract_lef.log; exit 1)
	@sed -n '/^abstract:/p' $(LOGS)/abstract_lef.log

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/abstract.inputs
	@mkdir -p $(LOGS)
	$(ABSTRACT_SDC_SWITCHES) ODB=$(RESULTS)/$(ABSTRACT_SOURCE).odb STAGE=$(ABSTRACT_SOURCE) \
	SPEF=$(RESULTS)/$(ABSTRACT_SOURCE).spef SDC_FILE=$(SDC) PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	LIB_FILES='$(KIT_LIB_FILES_$*)' CELL=$(TOP) LIBRARY=$(TOP)_$* VIEW=$@ VIEW_SDC=$(LOGS)/abstract_$*.sdc \
	VIEW_CLOCK=$(BUILD)/$(LEVEL)_$*.clock $(if $(PORT_REGISTER_PORTS),PORT_REGISTER_PORTS='$(PORT_REGISTER_PORTS)') \
	  $(PNR) $(COMMON_DIR)/abstract_view.tcl > $(LOGS)/abstract_$*.log 2>&1 || (tail -20 $(LOGS)/abstract_$*.log; exit 1)
	@sed -n '/^abstract:/p' $(LOGS)/abstract_$*.log

# Print one setting of the stock flow for this level, as its bare value
print-%:
	@$(ORFS) print-$* | sed -n 's/^$*: //p'

clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(BUILD)/objects $(BUILD)/*.inputs $(BUILD)/synth $(BUILD)/kit.mk \
	  $(ABSTRACT_VIEWS) $(BUILD)/$(LEVEL)_*.clock
