Scan shift 01: every chain of the routed slice and the placed top
=================================================================

These runs read the routed slice of commit 4e46543 and the placed top of commit 388c7ff (later runs on the rebuilt levels are in ``runs/top_route_01.rst``).

The layout stitches the scan chains, so the RTL cannot show that they shift.
``tests/scan/scan_shift.py`` traces every chain of a level's netlist and then
shifts a pattern through all of them at once in a gate-level simulation. On
the routed slice and on the placed top, every chain delivered its pattern
after exactly its traced length, with the polarity that its length gives.

Running it
----------

You run ``make scan-shift-slice`` or ``make scan-shift-top``. The top takes
``build/hxc_top/results/6_final.v`` when the routed top exists. Until then it
writes a netlist from ``build/hxc_top/results/3_place.odb`` with the layout
tool, because OpenROAD refuses that database (``incompatible database schema
revision 0.139 > 0.129``). The simulator's options and the netlist writer are
in ``tools/scan.mk``. Each level leaves these files in ``build/scan/<level>/``:

=====================  =====================================================
File                   Content
=====================  =====================================================
``chains.txt``         Each chain's length, polarity, clock, slice port and
                       last flop, then the flops that have no scan
``report.txt``         Netlists, cycles, run time, outcome and the figures
                       of each chain
``sim.log``            The simulator's log
``scan_shift_tb.sv``   The generated testbench
``cells.v``            The cell models that the netlists use
``files.f``            The simulator's file list
=====================  =====================================================

The script follows each chain from ``scan_in[i]`` through the ``SI`` pin and
``QN`` output of every scan flop to ``scan_out[i]``, through buffers,
inverters and the slice boundary. It fails before any simulation on a break,
a fork, a chain that ends on another output bit, a chain of more than 1,000
flops, a chain count other than the plan's (8 in the slice, 16 in the spine
and 8 through each slice at the top), a slice chain that does not enter its
slice at the matching ``scan_in`` bit, a chain on more than one clock, a
chain that ends on a synchronizer's first stage, a scan flop on no chain, and
a clock gate whose test enable is not held at 1 in shift.

The testbench holds the ports that the level's shift constraints set
(``scan_en``, ``test_mode`` and, at the top, both resets at 1) and runs every
clock of those constraints at 10 ns. The slice's synchronous ``rst_core_n`` is
held at 1 as well. Each chain's input takes a xorshift sequence from seed 1,
driven and sampled at the falling edge of that chain's clock, for twice the
longest chain. Every flop starts at X, so the cycle at which a scan output
first becomes known is the simulated chain length. The testbench fails a
chain whose output becomes known at any other cycle, differs once from the
input of exactly one chain length earlier (inverted for an odd length), or is
X after the flush.

The netlist runs from X with the kit's cell models and no timing. The kit has
Verilog for RVT cells only, so each LVT and SLVT cell takes the RVT model of
the same cell under its own name. The clock gate is the kit's. The SRAMs use
the project's behavioural models, because the kit's print a warning at every
access with an unknown address (1,209 lines in the top's run, which passed
with them as well).

Netlists and results
--------------------

=========  ============================  =======================  ==========  ==========
Level      Netlist                       Instances                Scan flops  Chains
=========  ============================  =======================  ==========  ==========
Slice      ``6_final.v``, routed         23,317                   3,747       8
           (sha256 ``1607e8b4fea1``)
Top        written from ``3_place.odb``  71,588 and 8 slices      42,407      16 + 64
           (``84ac1d64a158``)
Top, also  written from ``4_cts.odb``    78,952 and 8 slices      42,407      16 + 64
           (``8728b683c5a2``)
=========  ============================  =======================  ==========  ==========

The routed top did not exist when this was run, so the top ran on its
placement. The clock tree of the same placement appeared during the work and
was run as well, to see the spine's chains with a clock tree under them.

==================================  ========  ==========  ==========  ===========  ======
Chains                              Clock     Flops       Output      Known after  Result
==================================  ========  ==========  ==========  ===========  ======
Slice 0, 2, 5                       clk_core  469         inverted    469          pass
Slice 1, 3, 4, 6, 7                 clk_core  468         true        468          pass
Top 0 (spine)                       clk_ahb   104         true        104          pass
Top 1 to 4, 6 to 9, 11 to 14        clk_core  822         true        822          pass
Top 5, 10, 15                       clk_core  821         inverted    821          pass
Top 16 + 8k + j (slice k, chain j)  clk_core  as slice j  as slice j  as slice j   pass
==================================  ========  ==========  ==========  ===========  ======

No chain path holds an inverter, so each polarity follows the length alone.
Every clock gate (5 in a slice, 90 at the top) takes its test enable from
``test_mode``. The only flops without scan are the four flops of the two reset
synchronizers, whose asynchronous reset ASAP7's scan flops lack. In test mode
the port resets pass around them, so holding both resets at 1 keeps every
register out of reset.

==================  ======  ============  ==========  =========  =======
Level               Cycles  Bits checked  Simulation  Whole run  Outcome
==================  ======  ============  ==========  =========  =======
Slice               938     3,765         1.8 s       4.2 s      PASS
Top, placement      1,644   89,193        5.8 s       19.2 s     PASS
Top, clock tree     1,644   89,193        7.1 s       19.6 s     PASS
==================  ======  ============  ==========  =========  =======

The whole run includes reading and tracing the netlists, and at the top
writing the netlist from the database. The simulator ran on two cores beside
the layout runs, and a repeat of the slice and placed top took 2.9 s and 7.9 s
of simulation, so the times move by about half with the machine's load.

The script's closing lines on the placed top::

    scan_shift: 90 clock gates, test enable from test_mode (90)
    scan_shift: 80 chains of 104 to 822 flops, 42407 scan flops, 4 flops without scan (listed in chains.txt)
    scan_shift: 1644 shift cycles on clk_ahb, clk_core, testbench /work/main/build/scan/hxc_top/scan_shift_tb.sv
    scan_shift: 80 passed, 0 failed
    scan_shift: PASS 80 chains of hxc_top, 1644 cycles, simulation 6 s

Failure on bad inputs
---------------------

The check was run on four bad inputs, each through the make target with the
netlist given on the command line, for example::

    make scan-shift-slice SCAN_SLICE_NETLIST=build/scan/bad/se_tied_low.v SCAN_DIR=build/scan/bad/se

Each copy was made from the good netlist by a short Python edit of one or two
pin connections. The script exited 1 every time, so make stopped with an
error.

=====================================  ==========================================
Bad input                              Outcome
=====================================  ==========================================
Slice, ``SI`` of chain 2's stage 102   Trace fails: chain 2 broken, chain 5 forks
(``u_read_engine/fab_rd_data[61]``)
moved to the ``QN`` net of chain 5's
stage 100
Slice, ``SE`` of chain 2's stage 201   Simulation fails on chain 2: known after
(``u_egress/input_word[119]``) moved   269 cycles for a length of 469, 233
to a tie-low net                       mismatches in 470 bits
Top, slice 0's ``scan_in[1]`` and      Trace fails: chains 17 and 18 end on each
``scan_in[2]`` swapped at the slice    other's outputs
Slice netlist missing                  Fails at once
=====================================  ==========================================

The lines of the first two::

    scan_shift: FAIL chain 2: broken after u_read_engine/written[1][68]$_SDFFE_PP0P_ (stage 101): no scan input or scan output follows
    scan_shift: FAIL chain 5: forks after u_ring_manager/limit[0][2]$_SDFFE_PP1P_ (stage 100) to u_read_engine/fab_rd_data[61]$_DFF_P_, u_ring_manager/limit[0][5]$_SDFFE_PP1P_
    scan_shift: FAIL 6 chains stay at this level ([0, 1, 3, 4, 6, 7]), plan 8 on scan_in[7:0]
    scan_shift: FAIL 2809 of 3747 scan flops on the traced chains
    scan_shift: FAIL 4 faults in the traced chains

    scan_shift: chain 2 length 469 invert 1 known after 269 compared 470 mismatches 233 unknown 0
    scan_shift: 7 passed, 1 failed
    scan_shift: FAIL the simulator exited with 1 (log /work/main/build/scan/bad/se/hxc_slice/sim.log)
    scan_shift: FAIL chain 2: output known after 269 cycles, traced length 469
    scan_shift: FAIL chain 2: 233 mismatches and 0 unknown of 470

and of the last two::

    scan_shift: FAIL chain 17: scan_in[17] ends at scan_out[18]
    scan_shift: FAIL chain 18: scan_in[18] ends at scan_out[17]
    scan_shift: FAIL partition g_slice[0].u_slice: chains [16, 19, 20, 21, 22, 23], plan 8 in one block

    scan_shift: FAIL missing file build/scan/bad/missing.v

A simulator that cannot be started and a log without the testbench's summary
were seen to fail the same way. The time-out (one hour by default) was not
tried.

What this does not cover
------------------------

The simulation has no timing, so shift timing rests on the shift mode's
static timing at 10 ns. The two clocks run in phase, as the shift constraints
define them, and capture with ``scan_en`` low is not simulated. The chain
order is taken from the netlist as it is, so a reordering that still forms
whole chains would pass. LVT and SLVT cells run on RVT models. The routed top
was not run. Its clock tree and hold buffers may change delta-cycle order in
a simulation without timing, and a race would show as a chain that becomes
known early, which the check fails.

The routed slice netlist names 156 scan enable buffers the same as the nets
they drive, and the simulator warns about each. The chains shift correctly.
The current stitch script gives the buffers names of their own (the placed
top has them), so a new slice layout will not carry them.
