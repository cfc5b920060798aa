Sign-off 06: make signoff from a clean checkout of 443a81e
==========================================================

``make signoff`` on a clean checkout of commit 443a81e, with an empty
``build/``. It built both levels from their sources to GDS and views, ran
the whole sign-off of the slice, then of the top, then the project's own
checks, one after the other.

The first call, ``make signoff SIGNOFF_RUN_ARGS="--record --release"``
(00:40), built both levels and the views, but the sign-off command refused
both whole runs at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``); the own checks that it
then started were stopped. The second call, ``make signoff
SIGNOFF_RUN_ARGS=--record`` in the same checkout (01:06 to 03:08, 122
minutes), found every stage's inputs unchanged, rebuilt nothing, and ran
both whole sign-offs and every own check. The figures below are from that
call. The machine ran nothing else during the top's whole run.

Change since sign-off 05
------------------------

=========  ======================================================================
Commit     Change
=========  ======================================================================
87a92e5    The bus lengths script lists the plan's repeaters of the routed top
           (``--repeaters``), and ``make bus-timing`` prints them. No layout
           input changed.
443a81e    The slice's clock tree is built to a 15 ps skew bound
           (``CTS_MAX_SKEW``), which meets its own port register spread
           (slice skew 01).
=========  ======================================================================

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 28 groups passed::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 855 s
    figures: ... synth_cells=16422 die_area_um2=29508 cell_area_um2=3274.6 power_mw=95.474 period_ns=0.74 setup_slack_ns=0.018873 hold_slack_ns=0.011778
    SIGNOFF PASS hxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +18.9 ps at SS (``ing_valid`` into the ingress), hold +11.8 ps at FF.
Mutants 86.7% of the general draw (26 of 30) and 95% of the control draw
(19 of 20), coverage 100% of lines and branches, static drop 0.31% (VDD) and
0.27% (VSS) against 0.5%, DRC on 65 of 324 windows, 23,086 cells placed.

``hxc_top``: SIGNOFF PASS, 30 groups passed, among them DRC on 719 of 3,591
windows, LVS, static drop, electrical, constrained and exceptions (23
exceptions, each with its reason and each matching a path), and levels on
the slice's PASS::

    PASS  slack        39 of 39 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  drc          3 of 3 items passed, 5112 s
    PASS  exceptions   3 of 3 items passed, 5296 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=37908 die_area_um2=3.5357e+05 power_mw=790.63 period_ns=0.74 setup_slack_ns=0.003796 hold_slack_ns=0.003604
    SIGNOFF PASS hxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +3.8 ps at SS on the line input ``ing5_data[21]``, hold +3.6 ps at FF
on slice 4's ``fab_rd_data[55]`` into its data station (sign-off 05: +1.8
and +0.8 ps). Mutants 100% of the general draw and 90% of the control draw,
coverage 99.1% of lines and 98.5% of branches, static drop 2.36% (VDD) and
2.29% (VSS) against 2.5%, 101,143 cells placed (285,831 in all with eight
slices), 790.6 mW at the workload. The top's whole run took 93 minutes.

Own checks
----------

============================  ======  ==================================================
Check                         Result  Figure
============================  ======  ==================================================
floorplan, both levels        pass    0 failed, 0 open; slice utilization 57.1%
SLVT share                    pass    slice 6.5%, top 18.5% of cells (limit 35%)
flat timing                   fail    SS func setup -11.9 ps on 242 ends (the worst
                                      ten egress data outputs); hold met, +13.7 ps
                                      at SS and +4.8 ps at FF (``ing0_data[227]``)
port skew, slice              pass    11.2 ps at SS and 10.4 ps at FF, bound 20
port skew, top                fail    up to 67.0 ps at SS and 41.3 ps at FF (slice
                                      5); 12 of 18 level, corner and slice lines over
scan shift                    pass    8 chains of the slice, 80 of the top
equivalence                   pass    both levels proved equal to the RTL (7 s, 18 s)
coverage                      pass    11 runs, every level at or above 90%
TDM latency table             pass    64 pairs at 10 cycles, limit 11
TDM latency on netlists       pass    64 pairs at 10 cycles at RTL and on the final
                                      netlists (``runs/tdm_latency_02.rst``,
                                      rewritten by this run)
views read back               pass    28 of 28 (``runs/views_02.rst``)
============================  ======  ==================================================

Diagnosis
---------

The slice's tree bound moved three of the own checks. The slice's port
register spread is met. Flat hold now meets at both corners (it missed by
0.5 ps), and flat setup misses by 11.9 ps rather than 27.4, now on egress
data outputs: the cause of flat timing 02 stands, since flat timing counts
the port delays from a register other than the top's. The top's station
skew grew from 50.6 to 67.0 ps at SS: the slices' clock pins came 474 to
500 ps down the top's tree at SS after its balancing step (8 ps apart on
the old slice), because the balancing step can only slow an early pin by a
whole delay cell and can speed a late one by its driver alone; and the
stations of one slice still spread over 25 to 54 ps among themselves. Both
misses stay in ``signoff/pending``.

The figures written by ``--record`` are in ``runs/signoff.csv``. Bus lengths
04 measured the routed buses and repeaters of this build.

Release runs
------------

On the same build, after the recorded runs, ``signoff run
signoff/hxc_slice.toml --release`` and then ``signoff run
signoff/hxc_top.toml --release``, each with an output folder of its own, one
at a time and with the machine to themselves (03:09 to 05:06)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hxc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 5849 s
    PASS  exceptions   3 of 3 items passed, 5988 s
    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hxc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release bars passed at both levels, and each run's figures matched
those that the recorded run wrote to ``runs/signoff.csv`` (``record``). The
top's release run took 100 minutes.

Not run
-------

No second DRC draw was run on this build.
