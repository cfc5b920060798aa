# Coverage build and runs

# The simulator's own build writes its coverage file without points
# ("counts of coverage are not built", seen with poppy verilate
# --coverage-line), so the counters come from Verilator's line coverage. It
# counts blocks, both arms of each if and ?:, and each case item.
COVER_EXE   := verilator
COVER_JOBS  := 2
COVER_DIR   := build/cover
COVER_OBJ   := $(COVER_DIR)/obj
COVER_DATA  := $(COVER_DIR)/data
COVER_LOGS  := $(COVER_DIR)/logs

# Same options as the sign-off bench build, plus the counters
COVER_FLAGS := --binary --timing --coverage-line --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j $(COVER_JOBS)

# Design files in the design's order, the kit models and the bench
COVER_DESIGN  := designs/hxc_top.json
COVER_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(COVER_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v
COVER_TESTS   = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("$(COVER_DESIGN)"))["bench"]["plusargs"]))')
COVER_PERIOD  = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(COVER_DESIGN)"))["clocks"][0]["period_ns"])')

# Build the bench once with counters
COVER_BUILD = $(COVER_EXE) $(COVER_FLAGS) --Mdir $(COVER_OBJ) --top-module hxc_tb -o bench $(COVER_SOURCES)

# Run one test, $(call COVER_RUN,NAME), and keep its counts and log
COVER_RUN = $(COVER_OBJ)/bench +verilator+seed+1 +test=$(1) +period_ns=$(COVER_PERIOD) \
  +verilator+coverage+file+$(COVER_DATA)/$(1).dat > $(COVER_LOGS)/$(1).log 2>&1
