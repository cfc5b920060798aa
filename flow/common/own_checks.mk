# Flat timing, port register skew, threshold flavors and the routed outline

# Keep the including Makefile's default goal
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

OWN_CHECKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
OWN_REPO       := $(abspath $(OWN_CHECKS_DIR)/../..)
ifndef OPENROAD_EXE
include $(OWN_REPO)/tools/flow.mk
endif

PYTHON        ?= python3
FLAT          := $(OWN_REPO)/build/flat
FLAT_THREADS  ?= 2
FLAT_PNR       = $(OPENROAD_EXE) -no_init -threads $(FLAT_THREADS) -exit
SLICE_RESULTS := $(OWN_REPO)/build/hxc_slice/results
TOP_RESULTS   := $(OWN_REPO)/build/hxc_top/results
KIT_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
PORT_SKEW_BOUND ?= 20
PORT_PATTERN    ?= fab_*

# Kit Liberty of one corner (slow or fast) as a level's flow lists it. The
# level's own Makefile is asked, since its print- target asks the stock flow,
# which has no such list.
flat_kit = $(MAKE) -s --no-print-directory -C $(OWN_REPO)/flow/$(1) --eval 'flat-kit: ; @echo $$(KIT_LIB_FILES_$(2))' flat-kit
FLAT_LIBRARY_ss := slow
FLAT_LIBRARY_ff := fast

# Top netlist and parasitics: the final ones, or before the final stage a
# netlist and parasitics written from the stage named (FLAT_TOP_STAGE=4_cts,
# 5_1_grt or 5_2_route), extracted from detailed routes and else estimated
FLAT_TOP_STAGE ?= 6_final
ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF    := $(TOP_RESULTS)/6_final.spef
FLAT_TOP_INPUTS  :=
else
FLAT_TOP_NETLIST := $(FLAT)/hxc_top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    := $(FLAT)/hxc_top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_INPUTS  := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
endif

$(FLAT)/hxc_top_%.v $(FLAT)/hxc_top_%.spef: $(TOP_RESULTS)/%.odb $(OWN_CHECKS_DIR)/flat_estimate.tcl
	@mkdir -p $(FLAT)
	ODB=$< NETLIST=$(FLAT)/hxc_top_$*.v SPEF=$(FLAT)/hxc_top_$*.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ESTIMATE=$(if $(filter 5_2_% 5_3_% 5_route 6_%,$*),extraction,$(if $(filter 5_1_%,$*),global_routing,placement)) \
	LIB_FILES="$$($(call flat_kit,hxc_top,slow))" \
	  $(FLAT_PNR) $(OWN_CHECKS_DIR)/flat_estimate.tcl > $(FLAT)/hxc_top_$*.log 2>&1 || (tail -20 $(FLAT)/hxc_top_$*.log; exit 1)

FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF    ?= $(SLICE_RESULTS)/6_final.spef

# Inputs of a flat session at corner $(1) (ss or ff)
flat_inputs = FLAT_CORNER=$(1) LIB_FILES="$$($(call flat_kit,hxc_slice,$(FLAT_LIBRARY_$(1))))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF)

# Flat timing of both levels, one corner and mode a session
FLAT_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,flat-timing-$(corner)-$(mode)))
.PHONY: flat-timing $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(FLAT_TOP_INPUTS)
	@mkdir -p $(FLAT)
	@echo "$@: top from $(FLAT_TOP_STAGE), log in $(FLAT)/$@.log"
	$(call flat_inputs,$(word 1,$(subst -, ,$*))) FLAT_LEVEL=hxc_top FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	SDC_FILE=$(OWN_REPO)/constraints/hxc_top.$(word 2,$(subst -, ,$*)).sdc REPORT=$(FLAT)/$@.txt \
	  $(FLAT_PNR) $(OWN_CHECKS_DIR)/flat_timing.tcl > $(FLAT)/$@.log 2>&1 || (tail -20 $(FLAT)/$@.log; exit 1)
	@grep '^flat:' $(FLAT)/$@.txt
	@grep -q '^flat:.* result=met$$' $(FLAT)/$@.txt || { echo "$@: FAIL, timing not met"; exit 1; }

# The same timing of the slice alone
SLICE_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,slice-timing-$(corner)-$(mode)))
.PHONY: slice-timing $(SLICE_RUNS)
slice-timing: $(SLICE_RUNS)

$(SLICE_RUNS): slice-timing-%:
	@mkdir -p $(FLAT)
	@echo "$@: log in $(FLAT)/$@.log"
	$(call flat_inputs,$(word 1,$(subst -, ,$*))) FLAT_LEVEL=hxc_slice FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	SDC_FILE=$(OWN_REPO)/constraints/hxc_slice.$(word 2,$(subst -, ,$*)).sdc REPORT=$(FLAT)/$@.txt \
	  $(FLAT_PNR) $(OWN_CHECKS_DIR)/flat_timing.tcl > $(FLAT)/$@.log 2>&1 || (tail -20 $(FLAT)/$@.log; exit 1)
	@grep '^flat:' $(FLAT)/$@.txt
	@grep -q '^flat:.* result=met$$' $(FLAT)/$@.txt || { echo "$@: FAIL, timing not met"; exit 1; }

# Skew between stations and slice port registers, on the slice alone and flat
PORT_SKEW_RUNS := $(foreach level,slice top,$(foreach corner,ss ff,port-skew-$(level)-$(corner)))
.PHONY: port-skew port-skew-ss port-skew-ff $(PORT_SKEW_RUNS)

# Each run writes its report and, once it has judged every slice, its verdict
$(PORT_SKEW_RUNS): port-skew-%: $(FLAT_TOP_INPUTS)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$@.txt $(FLAT)/$@.verdict
	@echo "$@: log in $(FLAT)/$@.log"
	$(call flat_inputs,$(word 2,$(subst -, ,$*))) FLAT_LEVEL=hxc_$(word 1,$(subst -, ,$*)) \
	SDC_FILE=$(OWN_REPO)/constraints/hxc_$(word 1,$(subst -, ,$*)).func.sdc \
	SKEW_BOUND=$(PORT_SKEW_BOUND) PORT_PATTERN='$(PORT_PATTERN)' REPORT=$(FLAT)/$@.txt VERDICT=$(FLAT)/$@.verdict \
	  $(FLAT_PNR) $(OWN_CHECKS_DIR)/port_skew.tcl > $(FLAT)/$@.log 2>&1 || (grep '^skew:\|FAILED' $(FLAT)/$@.log; exit 1)
	@grep '^skew:' $(FLAT)/$@.txt

# Run every level and corner of a set to the end, even past a failing one,
# then write and print one line per level, corner and slice. A run that left
# no verdict stopped before it judged its slices.
define port_skew_table
	@rm -f $(foreach run,$(1),$(FLAT)/$(run).verdict) $(FLAT)/$(2).txt
	@$(MAKE) --no-print-directory -k $(1) || true
	@for run in $(1); do \
	  if [ -s $(FLAT)/$$run.verdict ]; then \
	    awk -v run=$$run '/^skew: / && / slice=/ { \
	      for (i = 2; i <= NF; i++) { split($$i, pair, "="); field[pair[1]] = pair[2] } \
	      printf "%-10s %-7s %-20s %10s %6s  %s\n", field["level"], field["corner"], field["slice"], field["worst"], field["bound"], field["result"]; \
	      lines++ } \
	      END { if (!lines) printf "%-39s %10s %6s  %s\n", run, "none", "-", "FAILED (no slice judged)" }' $(FLAT)/$$run.txt; \
	  else \
	    printf "%-39s %10s %6s  %s\n" $$run none - "FAILED (no verdict, see $$run.log)"; \
	  fi; \
	done > $(FLAT)/$(2).txt
	@echo "port-skew: worst skew of each level, corner and slice against $(PORT_SKEW_BOUND) ps"
	@printf 'port-skew: %-10s %-7s %-20s %10s %6s  %s\n' level corner slice "worst, ps" bound result
	@sed 's/^/port-skew: /' $(FLAT)/$(2).txt
	@over=$$(grep -cv ' met$$' $(FLAT)/$(2).txt); \
	echo "port-skew: $$over of $$(wc -l < $(FLAT)/$(2).txt) over the bound or not judged, table in $(FLAT)/$(2).txt"; \
	test $$over = 0
endef

port-skew:
	$(call port_skew_table,$(PORT_SKEW_RUNS),port-skew)

port-skew-ss:
	$(call port_skew_table,$(filter %-ss,$(PORT_SKEW_RUNS)),port-skew-ss)

port-skew-ff:
	$(call port_skew_table,$(filter %-ff,$(PORT_SKEW_RUNS)),port-skew-ff)

# Share of each threshold flavor in a level's final DEF
VT_LEFS = $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_DIR)/fakeram_256x128.lef \
  $(KIT_LEF_DIR)/fakeram7_256x32.lef $(OWN_REPO)/build/hxc_slice/hxc_slice.lef
SLVT_LIMIT   ?= 35
VT_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
VT_TOP_DEF   ?= $(TOP_RESULTS)/6_final.def
.PHONY: check-vt
check-vt:
	@mkdir -p $(FLAT)
	$(PYTHON) $(OWN_CHECKS_DIR)/check_vt.py --level hxc_slice --def $(VT_SLICE_DEF) \
	  --lef $(VT_LEFS) --slvt-limit $(SLVT_LIMIT) > $(FLAT)/check-vt-hxc_slice.txt; \
	  status=$$?; cat $(FLAT)/check-vt-hxc_slice.txt; test $$status = 0
	$(PYTHON) $(OWN_CHECKS_DIR)/check_vt.py --level hxc_top --def $(VT_TOP_DEF) \
	  --lef $(VT_LEFS) --slvt-limit $(SLVT_LIMIT) > $(FLAT)/check-vt-hxc_top.txt; \
	  status=$$?; cat $(FLAT)/check-vt-hxc_top.txt; test $$status = 0

# Floorplan and scan targets of each routed level, as check-floorplan holds
# the placed ones, with the targets that the Makefile gives it
FLOORPLAN_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
FLOORPLAN_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
FLOORPLAN_TOP_DEF   ?= $(TOP_RESULTS)/6_final.def
.PHONY: check-floorplan-final
check-floorplan-final:
	$(PYTHON) $(OWN_CHECKS_DIR)/check_floorplan.py --level hxc_slice --def $(FLOORPLAN_SLICE_DEF) \
	  --lef $(FLOORPLAN_LEFS) $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef \
	  --max-layer $$($(MAKE) -s -C $(OWN_REPO)/flow/hxc_slice print-MAX_ROUTING_LAYER) \
	  --reserved $$(for name in LAYER PERIOD TRACKS; do $(MAKE) -s -C $(OWN_REPO)/flow/hxc_slice print-RESERVED_$$name; done) \
	  $(SLICE_FLOORPLAN_TARGETS)
	$(PYTHON) $(OWN_CHECKS_DIR)/check_floorplan.py --level hxc_top --def $(FLOORPLAN_TOP_DEF) \
	  --lef $(FLOORPLAN_LEFS) $(OWN_REPO)/build/hxc_slice/hxc_slice.lef \
	  --max-layer $$($(MAKE) -s -C $(OWN_REPO)/flow/hxc_top print-MAX_ROUTING_LAYER) $(TOP_FLOORPLAN_TARGETS)

# Cells of each level's final database by origin, against its synthesized
# netlist, of this build or another one (CELL_ORIGINS_BUILD)
CELL_ORIGINS_BUILD ?= $(OWN_REPO)/build
CELL_ORIGINS_DIR   ?= $(CELL_ORIGINS_BUILD)/flat
CELL_ORIGINS_RUNS  := $(foreach level,hxc_slice hxc_top,cell-origins-$(level))
.PHONY: cell-origins $(CELL_ORIGINS_RUNS)
cell-origins: $(CELL_ORIGINS_RUNS)

$(CELL_ORIGINS_RUNS): cell-origins-%:
	@mkdir -p $(CELL_ORIGINS_DIR)
	@rm -f $(CELL_ORIGINS_DIR)/$@.txt
	@echo "$@: log in $(CELL_ORIGINS_DIR)/$@.log"
	ODB=$(CELL_ORIGINS_BUILD)/$*/results/6_final.odb NETLIST=$(CELL_ORIGINS_BUILD)/$*/results/1_2_yosys.v \
	REPORT=$(CELL_ORIGINS_DIR)/$@.txt \
	  $(FLAT_PNR) $(OWN_CHECKS_DIR)/cell_origins.tcl > $(CELL_ORIGINS_DIR)/$@.log 2>&1 \
	  || (if [ -s $(CELL_ORIGINS_DIR)/$@.txt ]; then cat $(CELL_ORIGINS_DIR)/$@.txt; else tail -20 $(CELL_ORIGINS_DIR)/$@.log; fi; exit 1)
	@cat $(CELL_ORIGINS_DIR)/$@.txt

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
