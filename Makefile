# Forssa-HXC build and checks

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := hxc_slice hxc_top
CHECKS  := build/checks

include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
include tools/cover.mk
include flow/common/own_checks.mk

.PHONY: test model-test reset-x small-build bench mutants flow slice top early check-floorplan check-route clean \
  scan-shift-slice scan-shift-top scan-shift coverage latency-table latency-gates latency-records views views-write views-check own-checks signoff

# Everything that a landing must pass, in the order of their cost
test: model-test reset-x small-build bench coverage flow early check-floorplan check-route equiv scan-shift mutants
	@echo "test: $(words $^) targets ended without error: $^"

# Reference model
model-test:
	$(PYTHON) -m pytest model/tests -q

# Four-state reset simulation of the whole design
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hxc_top.json"))["files"]))')
MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v
RESET_X_FILES = $(DESIGN_FILES) $(MACRO_MODELS) tests/cases/reset_x_tb.sv

reset-x:
	@mkdir -p $(CHECKS)/reset_x
	cd $(CHECKS)/reset_x && $(FOURSTATE_SIM) $(addprefix $(CURDIR)/,$(RESET_X_FILES)) $(FOURSTATE_TOP) reset_x_tb $(FOURSTATE_SEED) 1

# Build of four slices, the fewest accepted, in the four-state simulator.
# The package is copied with NUM_SLICES changed. A bench of its own watches
# the ports of the absent slices, and then the main bench runs each test of
# the design's bench list with +slices set to the same count.
SMALL_SLICES = 4
SMALL_DIR = $(CHECKS)/small_build
SMALL_FILES = $(filter-out rtl/hxc_pkg.sv,$(DESIGN_FILES)) $(MACRO_MODELS)
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hxc_top.json"))["bench"]["files"]))')
SMALL_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("designs/hxc_top.json"))["bench"]["plusargs"]))')

small-build:
	@mkdir -p $(SMALL_DIR)
	@echo "small-build: rtl/hxc_pkg.sv with NUM_SLICES = $(SMALL_SLICES)"
	@sed 's/^\(  localparam int NUM_SLICES = \)8;/\1$(SMALL_SLICES);/' rtl/hxc_pkg.sv > $(SMALL_DIR)/hxc_pkg.sv
	@grep -q '^  localparam int NUM_SLICES = $(SMALL_SLICES);' $(SMALL_DIR)/hxc_pkg.sv || \
	  { echo "small-build: no NUM_SLICES = 8 line in rtl/hxc_pkg.sv"; exit 1; }
	@status=0; \
	( cd $(SMALL_DIR) && $(FOURSTATE_SIM) hxc_pkg.sv $(addprefix $(CURDIR)/,$(SMALL_FILES) tests/cases/small_build_tb.sv) \
	  $(FOURSTATE_TOP) small_build_tb $(FOURSTATE_SEED) 1 ) > $(SMALL_DIR)/run.log 2>&1 || status=$$?; \
	cat $(SMALL_DIR)/run.log; \
	test $$status = 0 || { echo "small-build: simulator exit $$status"; exit 1; }; \
	grep -q '^SMALL BUILD PASS' $(SMALL_DIR)/run.log && ! grep -q 'SMALL BUILD FAIL' $(SMALL_DIR)/run.log || \
	  { echo "small-build: no SMALL BUILD PASS line"; exit 1; }
	@printf '%s\n' $(CURDIR)/$(SMALL_DIR)/hxc_pkg.sv $(addprefix $(CURDIR)/,$(SMALL_FILES) $(BENCH_FILES)) > $(SMALL_DIR)/bench.f
	@failed=0; \
	for test in $(SMALL_TESTS); do \
	  log=$(SMALL_DIR)/bench.$$test.log; status=0; \
	  ( cd $(SMALL_DIR) && $(BENCH_SIM) bench.f +test=$$test +slices=$(SMALL_SLICES) ) > $$log 2>&1 || status=$$?; \
	  if test $$status = 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "small-build: bench $$test passed at $(SMALL_SLICES) slices"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "small-build: bench $$test failed at $(SMALL_SLICES) slices (exit $$status), log in $$log"; \
	    { grep -E 'ERROR|BENCH FAIL|[Ee]rror' $$log || tail -5 $$log; } | head -10; \
	  fi; \
	done; \
	test $$failed = 0 || { echo "small-build: $$failed bench runs failed"; exit 1; }

# Lock, design and bench of each level; the slice is tested by the top's bench
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CHECKS)/$$level.bench || exit 1; \
	done

# Line and branch coverage of every bench run, by level
coverage:
	@mkdir -p $(COVER_DATA) $(COVER_LOGS)
	@echo "coverage: building the bench with counters"
	@$(COVER_BUILD) > $(COVER_DIR)/build.log 2>&1 || { tail -20 $(COVER_DIR)/build.log; exit 1; }
	@for test in $(COVER_TESTS); do \
	  echo "coverage: running $$test"; \
	  rm -f $(COVER_DATA)/$$test.dat; \
	  $(call COVER_RUN,$$test) || { tail -5 $(COVER_LOGS)/$$test.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(COVER_LOGS)/$$test.log && ! grep -q 'BENCH FAIL' $(COVER_LOGS)/$$test.log || \
	    { tail -5 $(COVER_LOGS)/$$test.log; exit 1; }; \
	done
	$(PYTHON) tests/coverage/summary.py --data $(COVER_DATA) --tests $(COVER_TESTS) \
	  --slice designs/hxc_slice.json --top designs/hxc_top.json --line-min 90 --branch-min 90 \
	  --uncovered $(COVER_DIR)/uncovered.txt

mutants:
	$(SIGNOFF) run signoff/hxc_top.toml --only mutants --out $(CHECKS)/hxc_top.mutants

# Layout of each level at full size to GDS, with the slice's views
slice:
	$(MAKE) -C flow/hxc_slice place final abstract

top: slice
	$(MAKE) -C flow/hxc_top place final

flow: top

# Equivalence of each level's last netlist with the RTL
equiv-slice: slice
equiv-top: top

# Constraints and taps of each placed level
early: flow
	@for level in $(LEVELS); do \
	  echo "early: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/results/3_place.def --out $(CHECKS)/$$level.early || exit 1; \
	done

# Floorplan and scan targets of each placed level
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# The spine and the edge strips may differ from their targets by one row and
# one M4 pitch (0.27 + 0.048 um), since the slices sit on the row grid and
# move to put their pins on track.
SLICE_FLOORPLAN_TARGETS = --utilization 56 --layer-limit M6 --chains 8
TOP_FLOORPLAN_TARGETS = --slices 8 --channel-max 12 --spine 120 --edge-strip 15 --grid-tolerance 0.32 \
  --layer-limit M7 --chains 16

check-floorplan: flow
	$(PYTHON) flow/common/check_floorplan.py --level hxc_slice --def build/hxc_slice/results/3_place.def \
	  --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x32.lef \
	  --max-layer $$($(MAKE) -s -C flow/hxc_slice print-MAX_ROUTING_LAYER) \
	  --reserved M6 90 30 $(SLICE_FLOORPLAN_TARGETS)
	$(PYTHON) flow/common/check_floorplan.py --level hxc_top --def build/hxc_top/results/3_place.def \
	  --lef $(CELL_LEFS) build/hxc_slice/hxc_slice.lef \
	  --max-layer $$($(MAKE) -s -C flow/hxc_top print-MAX_ROUTING_LAYER) $(TOP_FLOORPLAN_TARGETS)

# Router markers and final slack of each routed level
check-route: flow
	$(PYTHON) flow/common/check_route.py --level hxc_slice --reports build/hxc_slice/reports
	$(PYTHON) flow/common/check_route.py --level hxc_top --reports build/hxc_top/reports

# Scan shift simulation through every chain of each level. The top runs on
# its final netlist, or on a netlist written from its placement until then.
SCAN_DIR = build/scan
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
SCAN_MODELS = --models $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/stdcell/empty.v \
  --macro-models tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
SCAN_SLICE_NETLIST = build/hxc_slice/results/6_final.v
SCAN_TOP_SOURCE = $(if $(wildcard build/hxc_top/results/6_final.v),--netlist build/hxc_top/results/6_final.v,\
  --database build/hxc_top/results/5_2_route.odb --netlist-writer "$(SCAN_NETLIST_WRITER)")

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: slice
	$(PYTHON) tests/scan/scan_shift.py --level hxc_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --sdc constraints/hxc_slice.shift.sdc --hold rst_core_n=1 --chains 8 \
	  $(SCAN_MODELS) --simulator "$(SCAN_SIM)" --out $(SCAN_DIR)/hxc_slice

scan-shift-top: top
	$(PYTHON) tests/scan/scan_shift.py --level hxc_top $(SCAN_TOP_SOURCE) --netlist $(SCAN_SLICE_NETLIST) \
	  --sdc constraints/hxc_top.shift.sdc --chains 16 --partition-chains 8 \
	  $(SCAN_MODELS) --simulator "$(SCAN_SIM)" --out $(SCAN_DIR)/hxc_top

# Latency of every bank-egress pair from the bench's workload run, written
# into build/latency/. LATENCY_RUN_NAME names the run in the text, and
# latency-records copies both tables into runs/ once a run is to be kept.
LATENCY_DIR   = build/latency
LATENCY_RUN_NAME ?= a run of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
LATENCY_RECORDS = tdm_latency_01.rst tdm_latency_02.rst

latency-table: bench
	@mkdir -p $(LATENCY_DIR)
	$(PYTHON) tests/latency/table.py --log "$(CHECKS)/hxc_top.bench/bench/run.test=workload.log" \
	  --run "the bench's workload run in $(LATENCY_RUN_NAME)" --notes runs/tdm_latency_01.rst \
	  --out $(LATENCY_DIR)/tdm_latency_01.rst

latency-records:
	@for record in $(LATENCY_RECORDS); do \
	  test -s $(LATENCY_DIR)/$$record || { echo "latency-records: no $(LATENCY_DIR)/$$record"; exit 1; }; \
	  cp $(LATENCY_DIR)/$$record runs/$$record; echo "latency-records: runs/$$record"; \
	done

# Latency of every bank-egress pair on the final netlists of both levels,
# beside the RTL, from the same bench in the same simulator. The netlists of
# another build are given by LATENCY_BUILD, which then builds nothing here.
LATENCY_BUILD = build
LATENCY_NETLISTS = $(LATENCY_BUILD)/hxc_top/results/6_final.v $(LATENCY_BUILD)/hxc_slice/results/6_final.v
LATENCY_RUN = $(PYTHON) tests/latency/bench_run.py --design designs/hxc_top.json --test workload \
  --macro-models tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v

latency-gates: $(if $(filter build,$(LATENCY_BUILD)),top)
	$(LATENCY_RUN) --rtl-models tb/models/ICGx1_ASAP7_75t_L.v --simulator "$(BENCH_SIM)" --out $(LATENCY_DIR)/rtl
	@status=0; \
	$(LATENCY_RUN) $(addprefix --netlist ,$(LATENCY_NETLISTS)) \
	  --models $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/stdcell/empty.v \
	  --simulator "$(BENCH_GATE_SIM)" --out $(LATENCY_DIR)/gates || status=1; \
	$(PYTHON) tests/latency/compare.py --rtl $(LATENCY_DIR)/rtl --gates $(LATENCY_DIR)/gates \
	  --run "$(LATENCY_RUN_NAME)" --notes runs/tdm_latency_02.rst --out $(LATENCY_DIR)/tdm_latency_02.rst || status=1; \
	exit $$status

# Hand-off views of each level in build/views/<level>/: GDS, LEF, Liberty of
# each corner, netlist, parasitics of each corner and the constraints of each
# mode, with a manifest. VIEWS_BUILD names the build folder that they are
# taken from, so that views-write and views-check can run on another build.
VIEWS        = build/views
VIEWS_BUILD  = build
VIEW_MODES   = func shift
VIEW_CORNERS = slow typ fast
VIEW_PNR     = $(OPENROAD_EXE) -no_init -threads 2 -exit

# The kit has one set of extraction rules with one model, so every corner is
# extracted with model 0 and gets the same parasitics.
VIEW_RC_RULES  = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_RC_MODELS = $(foreach corner,$(VIEW_CORNERS),$(corner) 0)

views: top
	$(MAKE) -C flow/hxc_top abstract
	$(MAKE) views-write

views-write:
	$(PYTHON) flow/common/write_views.py --build $(VIEWS_BUILD) --out $(VIEWS) --levels $(LEVELS) \
	  --modes $(VIEW_MODES) --rc-rules $(VIEW_RC_RULES) --rc-models "$(VIEW_RC_MODELS)" --pnr "$(VIEW_PNR)"

# Each view read back in a session of its own. The kit's SRAMs have no
# layout, so they stay empty cells in the GDS of both levels.
VIEW_EMPTY_CELLS = fakeram*

views-check:
	$(PYTHON) flow/common/check_views.py --build $(VIEWS_BUILD) --views $(VIEWS) --levels $(LEVELS) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --pnr "$(VIEW_PNR)" --python $(PYTHON) \
	  --empty-cells '$(VIEW_EMPTY_CELLS)'

# The project's own checks of the routed levels
own-checks: top
	$(MAKE) check-floorplan-final check-vt flat-timing port-skew scan-shift equiv coverage latency-table \
	  latency-gates views-check cell-origins

# Every level from its sources to GDS and views, then the whole sign-off of
# each level, one after the other, and the project's own checks.
# SIGNOFF_RUN_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures. A failing
# check does not stop the rest; the last line gives the count.
signoff: views
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_RUN_ARGS) --out build/signoff/$$level || failed=$$((failed + 1)); \
	done; \
	$(MAKE) -k own-checks || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 3 steps failed"; test $$failed = 0

clean:
	rm -rf build/hxc_slice build/hxc_top build/equiv build/scan $(CHECKS)
