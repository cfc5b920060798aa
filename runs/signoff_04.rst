Sign-off 04: make signoff from a clean checkout of 2fbd485
==========================================================

One run of ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of
commit 2fbd485 (the slice asks more hold and a later arrival of
``ing_valid`` than the budget), with an empty ``build/``. It built both
levels from their sources to GDS and views, ran the whole sign-off of the
slice, then of the top, then the project's own checks, one after the other,
from 15:29 to 16:37 (68 minutes).

Whole runs
----------

``hxc_slice``: SIGNOFF FAIL, 27 groups passed, slack failed on one
endpoint::

    FAIL  slack        34 of 36 items passed, 81 s
          fail hold/func/FF: -0.002087 ns (at least 0), ing_data[229] to u_ingress/port_data[229]$_DFF_P_/D; 1 of 8841 endpoints miss
          fail hold/shift/FF: -0.002087 ns (at least 0), ing_data[229] to u_ingress/port_data[229]$_DFF_P_/D; 1 of 8841 endpoints miss
    figures: ... synth_cells=16422 die_area_um2=29508 power_mw=95.073 period_ns=0.74 setup_slack_ns=0.034212 hold_slack_ns=-0.002087

``hxc_top``: SIGNOFF FAIL, 28 groups passed (DRC on 719 windows, LVS, IR
drop, electrical, constrained and exceptions among them). Its slack items
all pass (setup +7.0 ps at SS, hold +3.8 ps at FF), so the slack group
failed only on the pending row that nothing fails under any more, and
levels failed on the slice's verdict::

    FAIL  slack        39 of 40 items passed, 618 s
          fail pending/*: nothing fails under the pending row hxc_top:slack: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
          fail hxc_slice: build/signoff/hxc_slice/report.json says FAIL
    figures: ... synth_cells=37827 die_area_um2=3.5357e+05 power_mw=787.39 period_ns=0.74 setup_slack_ns=0.006982 hold_slack_ns=0.003826

Diagnosis and fix: the slice SDC change took ``ing_valid`` from -1.75 ps
hold at FF to +3.8 ps at the top, with setup +7.0 ps at SS (a rebuild with
``-min -30`` alone, measured by ``--only slack,electrical``, gave setup
-17.7 ps and hold +4.0 ps, since the padding of the register branch became
the setup arc). The slice's new hold miss of 2.1 ps on one line data bit came with its
rebuild. The top's own routed check (``make check-route``, part of ``make
test``) then failed on the same build with WNS -6.62 ps at SS, on
``egr5_data[237]`` in the flow's final report, so the change was taken
back (commit after 2fbd485) and ``signoff/pending`` keeps the rows of
59e6a8d. Still to try: the same bounds with the line outputs' arcs read
again, or the hold padding of ``port_data[229]`` alone.

Own checks
----------

============================  ======  ==================================================
Check                         Result  Figure
============================  ======  ==================================================
floorplan, both levels        pass    0 failed, 0 open
SLVT share                    pass    top 18.7% of cells (limit 35%)
flat timing                   fail    SS func setup -16.6 ps (37 endpoints), hold
                                      -5.8 ps at SS and -1.7 ps at FF, both modes
port skew, slice              fail    20.2 ps at SS against 20
port skew, top                fail    up to 54.7 ps at SS (slice 0) and 29.1 ps at
                                      FF (slice 3)
scan shift                    pass    8 chains of the slice, 80 of the top
equivalence                   pass    both levels proved equal to the RTL
coverage                      pass    11 runs, every level at or above 90%
TDM latency table             pass    64 pairs at 10 cycles, limit 11
============================  ======  ==================================================

Not read here: the worst paths of the flat timing misses, and whether the
slice's hold miss moves at the top. No second DRC draw was run on this
build.
