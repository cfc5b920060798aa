# Scan shift simulation

# Four-state run of a netlist that starts from X, with the kit's cell models
# and no timing, on two cores. It takes the simulator from sim.mk, which the
# including Makefile reads first, and the file list as its last word.
SCAN_SIM = $(FOURSTATE_SIM) -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
  $(FOURSTATE_TOP) scan_shift_tb $(FOURSTATE_SEED) 1 -f

# Netlist of a level from its layout database. OpenROAD refuses the layout
# tool's database (schema revision 0.139 against its own 0.129), so the layout
# tool writes it.
SCAN_NETLIST_WRITER = laypnr -no_init -exit -threads 1
