# Equivalence of the layout netlists with the RTL

EQUIV_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
EQUIV_REPO  := $(abspath $(EQUIV_TOOLS)/..)
EQUIV_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

# Checker, reference writer and database reader
EQUIV_EXE       := eqcheck
EQUIV_REF_EXE   := gatesyn ref
EQUIV_SYNTH_EXE := gatesyn $(EQUIV_TOOLS)/equiv_stages.tcl
EQUIV_PNR_EXE   := laypnr -no_init -exit

# Two threads, because layout runs share the machine. The wall budget is
# for one level. The outer time-out only catches a checker that overruns
# its own budget.
EQUIV_THREADS ?= 2
EQUIV_BUDGET  ?= 600
EQUIV_TIMEOUT  = $$(( $(EQUIV_BUDGET) + 300 ))

# Scan: shift held off, and the chain outputs, tied low in the RTL, left out
EQUIV_CONSTANTS    ?= scan_en=0
EQUIV_REMOVE_PORTS ?= scan_out

# Netlist of each level: the newest of its final netlist and its stage
# databases, or any netlist or database given on the command line
equiv_last = $(firstword $(shell ls -t $(wildcard $(addprefix $(EQUIV_REPO)/build/$(1)/results/,6_final.v 5_2_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)) 2>/dev/null))
EQUIV_SLICE_NETLIST ?= $(call equiv_last,hxc_slice)
EQUIV_TOP_NETLIST   ?= $(call equiv_last,hxc_top)

# The checker refuses paths through a symbolic link, and build/ may be one
equiv_root = $(or $(realpath $(EQUIV_REPO)/build),$(error no folder $(EQUIV_REPO)/build))/equiv
equiv_json = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(EQUIV_REPO)/designs/$(1).json $(2))
equiv_clocks = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(EQUIV_REPO)/designs/$(1).json)

.PHONY: equiv equiv-slice equiv-top
equiv: equiv-slice equiv-top

equiv-slice: EQUIV_LEVEL = hxc_slice
equiv-slice: EQUIV_NETLIST = $(EQUIV_SLICE_NETLIST)
equiv-top: EQUIV_LEVEL = hxc_top
equiv-top: EQUIV_NETLIST = $(EQUIV_TOP_NETLIST)

equiv-slice equiv-top: EQUIV_DIR = $(equiv_root)/$(EQUIV_LEVEL)
equiv-slice equiv-top:
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: $(EQUIV_LEVEL): no netlist '$(EQUIV_NETLIST)': run the level's flow or give one"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	@echo "equiv: $(EQUIV_LEVEL): netlist $(EQUIV_NETLIST), work in $(EQUIV_DIR)"

# Synthesize the reference again with stages. A change of the wrapper or
# lost stages force the run, since the level's own sums don't cover them.
	@sha256sum $(EQUIV_TOOLS)/equiv_stages.tcl | cmp -s - $(EQUIV_DIR)/stages.sum && test -f $(EQUIV_DIR)/stages/hints.lec \
	  || rm -f $(EQUIV_DIR)/synth/synth.inputs $(EQUIV_DIR)/synth/results/1_synth.odb
	@echo "equiv: $(EQUIV_LEVEL): synthesis with stages, log in $(EQUIV_DIR)/synth.log"
	@EQUIV_STAGES_DIR=$(EQUIV_DIR)/stages $(MAKE) --no-print-directory -C $(EQUIV_REPO)/flow/$(EQUIV_LEVEL) synth \
	  BUILD=$(EQUIV_DIR)/synth NUM_CORES=$(EQUIV_THREADS) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_EXE='$(EQUIV_SYNTH_EXE)' \
	  > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@sha256sum $(EQUIV_TOOLS)/equiv_stages.tcl > $(EQUIV_DIR)/stages.sum
	@if cmp -s $(EQUIV_DIR)/synth/synth/netlist.v $(EQUIV_REPO)/build/$(EQUIV_LEVEL)/synth/netlist.v; then \
	  echo "equiv: $(EQUIV_LEVEL): same netlist as the level's own synthesis, so the stages lead to the layout's netlist"; \
	else echo "equiv: $(EQUIV_LEVEL): note: netlist differs from the level's own synthesis, so the stages guide less"; fi

# Write the reference from the RTL, macros and clock gates as Liberty cells
	@echo "equiv: $(EQUIV_LEVEL): reference without $(EQUIV_REMOVE_PORTS)"
	@rm -rf $(EQUIV_DIR)/ref && mkdir -p $(EQUIV_DIR)/ref
	@libs=$$(sed -n 's/^KIT_LIB_FILES := //p' $(EQUIV_DIR)/synth/kit.mk); test -n "$$libs" || { echo "equiv: no Liberty in $(EQUIV_DIR)/synth/kit.mk"; exit 1; }; \
	  $(EQUIV_REF_EXE) --top $(EQUIV_LEVEL) $$(printf -- '--lib %s ' $$libs) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/$(EQUIV_LEVEL).ref.v \
	  $(addprefix $(EQUIV_REPO)/,$(call equiv_json,$(EQUIV_LEVEL),files)) > $(EQUIV_DIR)/ref/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }

# Write a netlist from a layout database, which only the router reads
	@case "$(EQUIV_NETLIST)" in *.odb) \
	  mkdir -p $(EQUIV_DIR)/layout && \
	  EQUIV_ODB=$(EQUIV_NETLIST) EQUIV_NETLIST=$(EQUIV_DIR)/layout/$(EQUIV_LEVEL).v \
	    $(EQUIV_PNR_EXE) -threads $(EQUIV_THREADS) $(EQUIV_TOOLS)/equiv_netlist.tcl > $(EQUIV_DIR)/layout/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }; \
	  grep '^equiv_netlist:' $(EQUIV_DIR)/layout/netlist.log;; esac

# Write the job and a copy of the netlist without the removed ports
	@libs=$$(sed -n 's/^KIT_LIB_FILES := //p' $(EQUIV_DIR)/synth/kit.mk); \
	  $(PYTHON) $(EQUIV_TOOLS)/equiv_job.py --top $(EQUIV_LEVEL) --workdir $(EQUIV_DIR) \
	  --netlist $(if $(filter %.odb,$(EQUIV_NETLIST)),$(EQUIV_DIR)/layout/$(EQUIV_LEVEL).v,$(EQUIV_NETLIST)) \
	  --netlist-copy $(EQUIV_DIR)/net/$(EQUIV_LEVEL).v --reference $(EQUIV_DIR)/ref/$(EQUIV_LEVEL).ref.v \
	  --findings $(EQUIV_DIR)/ref/findings.txt --stages $(EQUIV_DIR)/stages --lib $$libs \
	  --clock $(call equiv_clocks,$(EQUIV_LEVEL)) --constant $(EQUIV_CONSTANTS) --remove-port $(EQUIV_REMOVE_PORTS) \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --output $(EQUIV_DIR)/job.yaml

# Prove, and pass on exit 0 with its verdict alone
	@echo "equiv: $(EQUIV_LEVEL): checking, budget $(EQUIV_BUDGET) s, log in $(EQUIV_DIR)/check.out"
	@cd $(EQUIV_DIR) && rm -f report.json check.log && start=$$(date +%s); \
	  timeout $(EQUIV_TIMEOUT) $(EQUIV_EXE) --config job.yaml > check.out 2>&1; status=$$?; \
	  sed -n 's/^.*\] \(Verdict: .*\)$$/\1/p' check.out; \
	  case $$status in 0) meaning="proved equivalent";; 1) meaning="not equivalent";; 2) meaning="no answer";; \
	    3) meaning="netlist refused";; 4) meaning="job, library or reference refused";; 5) meaning="checker could not run";; \
	    124) meaning="time-out after $(EQUIV_TIMEOUT) s";; *) meaning="exit $$status";; esac; \
	  echo "equiv: $(EQUIV_LEVEL): $$meaning in $$(( $$(date +%s) - start )) s (exit $$status)"; \
	  test $$status -eq 0 || { grep -i -E 'error|differ|refus' check.out | tail -20; exit 1; }; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' check.out || { echo "equiv: $(EQUIV_LEVEL): exit 0 without a verdict of equivalence"; exit 1; }

# Leave the including Makefile's default goal as it was, even when this file
# comes before its first target
.DEFAULT_GOAL := $(EQUIV_DEFAULT_GOAL)
