# Simulator and equivalence checker

# Four-state simulation: compiles and runs at once, exits 1 on a failure
FOURSTATE_SIM = poppy sim
FOURSTATE_SEED = --seed
FOURSTATE_TOP = --top

# Bench run of one test on two cores. The file list is the last word, and
# the script adds the plusargs after it.
BENCH_SIM = $(FOURSTATE_SIM) --timescale 1ns/1ps --threads 2 --build-threads 2 \
  $(FOURSTATE_TOP) hxc_tb $(FOURSTATE_SEED) 1 -f

# The same on the final netlists, which start from X, with the kit's cell
# models and no timing
BENCH_GATE_SIM = $(FOURSTATE_SIM) -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
  $(FOURSTATE_TOP) hxc_tb $(FOURSTATE_SEED) 1 -f
