Sign-off 07: make signoff from a clean checkout of 001217a
==========================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of commit
001217a, with an empty ``build/`` (10:33 to 13:00). It built both levels from
their sources to GDS and views, ran the whole sign-off of the slice, then of
the top, then the project's own checks. Each stage of each level ran once;
none ran again in the own checks, so the slice's abstract is no longer
written twice. The latency tables went to ``build/latency/``, and no
committed file changed but ``runs/signoff.csv``, which the record rewrote and
which is not kept, since the top failed.

Change since sign-off 06
------------------------

=========  ======================================================================
Commit     Change
=========  ======================================================================
33f2ada    Latency tables written into ``build/``; the abstract's source no
           longer chosen by which files exist when make starts.
53ee5c2    The routed repair bars the flow's cells and keeps the hop drivers.
e506eaa    Each slice line output from a register beside its pin, and the RTL
           copies of ``ing_ready`` and ``ing_frame`` (line outputs 01).
4af26e3    Each line output's port buffer fixed beside its slice pin.
001217a    The top's core clock distribution designed from the floorplan (top
           clock 01, build G).
=========  ======================================================================

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 28 groups passed::

    PASS  slack        36 of 36 items passed, 157 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 930 s
    figures: ... synth_cells=16718 die_area_um2=29508 cell_area_um2=3278.4 power_mw=95.511 period_ns=0.74 setup_slack_ns=0.017944 hold_slack_ns=0.010618
    SIGNOFF PASS hxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``hxc_top``: SIGNOFF FAIL, 21 groups passed, among them DRC, LVS, routing,
electrical, clocks, constrained, exceptions, mutants and levels::

    ERROR rtl          0 of 1 items passed, 58 s
    ERROR structure    0 of 1 items passed, 58 s
    ERROR equiv        0 of 1 items passed, 68 s
    error run: yosys exited with 1: .../layout/final.v:224666: ERROR: Cannot add cell `\clock_leaf_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 1097 s
    fail SS: 42 of 109015 loaded nets have no or partial parasitics (unrouted or open?): clock_leaf_0, clock_leaf_1, ...
    FAIL  slack        32 of 39 items passed, 1106 s
    fail setup/func/SS: -0.017036 ns ... 11 of 29807 endpoints miss
    fail hold/func/FF: -0.012738 ns ... 23 of 29721 endpoints miss
    PASS  drc          3 of 3 items passed, 5102 s
    SIGNOFF FAIL hxc_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack

Cause: ``clock_trunk.tcl`` gave each of its 42 buffers the name of the net
that it drives. A Verilog netlist cannot hold a cell and a net of one name,
so every group that reads the top's netlist stopped on it, and the 42 trunk
nets got no parasitics, which left the slack groups timing the trunk without
wires. The layout tool had warned of it (``LPN-0158: 42 net(s) bear the name
of a cell``), and the views read-back missed on it too. Fix (648ec32): each
trunk and branch net is ``<cell>_net``. A top built from that commit, with
the slice of this build's sources, gave::

    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  crossings    8 of 8 items passed, 199 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 726 s
    FAIL  slack        37 of 39 items passed, 728 s
    fail hold/func/FF: -0.000924 ns (at least 0), ing7_data[138] to g_slice[7].u_slice/ing_data[138]; 7 of 29721 endpoints miss, by 0.00341 ns in all
    PASS  power        4 of 4 items passed, 916 s
    PASS  ir           2 of 2 items passed, 2442 s

That run (``signoff run signoff/hxc_top.toml --only
parasitics,slack,structure,crossings,equiv,rtl,power,ir``) gave setup +10.9
ps at SS and hold +17.3 ps at SS, and missed hold at FF by 0.9 ps on seven
line inputs of slice 7 (3.4 ps in all), in both modes. It is listed in
``signoff/pending``. Its power and static drop passed; in that run the
slices' power comes only from their Liberty views, so its power figure
(29.8 mW) is an estimate that leaves the slices out and is not compared with
sign-off 06's. Gate simulation was not run on it.

Own checks
----------

=====================  =====================================================
Check                  Result
=====================  =====================================================
Floorplan, routed      pass at both levels
SLVT share             7.8% slice, 15.2% top (limit 35%)
Flat timing            met at SS and FF in both modes: SS setup +7.1 ps,
                       hold +19.4 ps; FF hold +4.6 ps
Station skew           slice alone 15.6 ps SS, 18.9 ps FF (met); top 21.4 ps
                       at SS (slice 7), 21.1 ps and 20.2 ps at FF (slices 1
                       and 7), the other thirteen cases met
Scan shift             8 chains of the slice, 80 of the top, pass
Equivalence            both levels proved equal to the RTL
Coverage               slice 100% / 100%, top 98.5% / 97.4% of lines and
                       branches, pass
TDM latency            64 pairs at 10 cycles, at RTL and on the netlists
Views read-back        25 of 28; the slice's three Liberty views missed on
                       the top's warning of the same 42 names
Cell origins           stopped on the slice's 262 line output scan
                       buffers, which no class named; fixed in 648ec32
=====================  =====================================================

The top's cells by origin (``make cell-origins`` after the fix, on this
build): 101,348 placed, of them 37,747 from synthesis (12,431 scan flops),
11,962 hold cells and 43,061 setup and slew repair cells. The slice: 23,674
placed. In all 8 x 23,674 + 101,348 = 290,740 cells and 112 SRAM macros.

What was not run
----------------

The whole top run of 648ec32, its gate simulation, and the release runs.
