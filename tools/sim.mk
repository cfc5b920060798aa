# Simulator and equivalence checker

# Four-state simulation: compiles and runs at once, exits 1 on a failure
FOURSTATE_SIM = poppy sim
FOURSTATE_SEED = --seed
FOURSTATE_TOP = --top
