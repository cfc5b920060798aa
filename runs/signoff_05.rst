Sign-off 05: make signoff from a clean checkout of d6b6578
==========================================================

One run of ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of
commit d6b6578, with an empty ``build/``. It built both levels from their
sources to GDS and views, ran the whole sign-off of the slice, then of the
top, then the project's own checks, one after the other, from 20:05 to
22:27 (142 minutes).

A first run on commit 1f47774, whose levels are the same (the later
commits add the views, the latency on netlists and the bus timing, and
both runs' final netlists have equal SHA-256 sums), gave the slice SIGNOFF PASS, but the top's whole run was
killed by the kernel for want of memory during its DRC, while
experimental builds and timing runs shared the machine. Its own checks ran
to the end and gave the figures below. The run above had the machine to
itself.

Changes since sign-off 04
-------------------------

=========  ======================================================================
Commit     Change
=========  ======================================================================
7bc73ac    The slice repairs hold again on its routed wires, as the top does.
           Routing had taken ``ing_data[229]`` from the 6 ps margin to -2.1 ps
           at FF.
f839238    Both levels' final reports extract, read each corner's parasitics
           and source the constraints again, so that the port delays count
           from the register that sign-off picks. The top's report had read
           the line outputs 10 ps short (-6.62 ps), which failed ``make
           check-route``.
1f47774    The slice's ``ing_valid`` bounds of 2fbd485 again (``-min -30``,
           ``-max 447``), and the top's pending slack row removed.
=========  ======================================================================

Before the whole run, ``--only slack,electrical`` on a rebuild of the same
sources gave the slice +27.0 ps setup and +10.7 ps hold, and the top +1.8
ps setup and +0.8 ps hold, with ``make check-route`` passing at both levels
(top final report WNS 0, worst +3.7 ps).

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 28 groups passed::

    PASS  slack        36 of 36 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 915 s
    figures: ... synth_cells=16422 die_area_um2=29508 power_mw=95.053 period_ns=0.74 setup_slack_ns=0.027048 hold_slack_ns=0.010682
    SIGNOFF PASS hxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutants group passed with 86.7% of the general draw (26 of 30) and 95%
of the control draw (19 of 20), coverage at 100% of lines and branches, and
static drop at 0.28% (VDD) and 0.24% (VSS) against 0.5%.

``hxc_top``: SIGNOFF PASS, 30 groups passed, among them DRC on 719
windows, LVS, static drop, electrical, constrained and exceptions (23
exceptions, each with its reason and each matching a path), and levels on
the slice's PASS::

    PASS  slack        39 of 39 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 5226 s
    PASS  exceptions   3 of 3 items passed, 5411 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=37850 die_area_um2=3.5357e+05 power_mw=786.89 period_ns=0.74 setup_slack_ns=0.001791 hold_slack_ns=0.000808
    SIGNOFF PASS hxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's margins are thin: +1.8 ps setup at SS on the line input
``ing7_data[76]``, and +0.8 ps hold at FF on slice 2's read data into its
data station. Its mutants group caught 100% of the general draw
and 90% of the control draw, coverage was 99.1% of lines and 98.5% of
branches, and the static drop 2.35% (VDD) and 2.28% (VSS) against 2.5%. The
whole top run took 90 minutes, and its DRC group ended after 87.

Own checks
----------

============================  ======  ==================================================
Check                         Result  Figure
============================  ======  ==================================================
floorplan, both levels        pass    0 failed, 0 open; slice utilization 56.9%
SLVT share                    pass    slice 5.4%, top 14.1% of cells (limit 35%)
flat timing                   fail    SS func setup -27.4 ps (124 line outputs); FF
                                      hold -0.5 ps on ``ing1_data[249]``, both modes
port skew, slice              fail    20.2 ps at SS against 20; 9.3 ps at FF
port skew, top                fail    up to 50.6 ps at SS (slice 6) and 35.9 ps at
                                      FF (slice 4)
scan shift                    pass    8 chains of the slice, 80 of the top
equivalence                   pass    both levels proved equal to the RTL
coverage                      pass    11 runs, every level at or above 90%
TDM latency table             pass    64 pairs at 10 cycles, limit 11
TDM latency on netlists       pass    64 pairs at 10 cycles at RTL and on the final
                                      netlists (``runs/tdm_latency_02.rst``)
views read back               pass    28 of 28 (``runs/views_01.rst``)
============================  ======  ==================================================

The flat timing misses and the attempts on them are in
``runs/flat_timing_02.rst``. The port skew fails as before (50.6 ps against
60.6 ps on flow run 21), and ``signoff/pending`` lists all three misses.

Not run
-------

No second DRC draw was run on this build. ``signoff run
signoff/hxc_slice.toml --release`` on the same build, with its own output
folder, gave SIGNOFF PASS (29 groups passed); the top's release run was
not made, since its whole run takes 90 minutes here.
