Sign-off 03: make signoff from a clean checkout
===============================================

One run of ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of
commit bf61b21 (the grid of the top IR drop record, with the routed hold
repair reading its constraints after the extraction, before the slices'
clock pins were balanced). It built both levels from their sources to GDS
and views, ran the whole sign-off of the slice, then of the top, then the
project's own checks, one after the other. The flows and views took 10
minutes (03:13 to 03:23), the slice's whole run 16 and the top's 86.

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt,
levels, faults and record not applicable). Its figures equal sign-off slice
02's: setup +21.1 ps, hold +4.1 ps, 95.17 mW, DRC on 65 of 324 windows with
no marker in a judged rule.

``hxc_top``: SIGNOFF OPEN, 29 groups passed, slack open on the pending list::

    OPEN  slack        36 of 39 items passed
          fail setup/func/SS: -0.010197 ns, ing2_valid to g_slice[2].u_slice/ing_valid; 2 of 29807 endpoints miss
          fail hold/func/FF: -0.003922 ns, ing6_valid to g_slice[6].u_slice/ing_valid; 1 of 29721 endpoints miss
          fail hold/shift/FF: -0.003922 ns, the same path
    PASS  lvs          7 of 7 items passed (0 shorts, 0 of 106285 nets open)
    PASS  ir           2 of 2 items passed
          drop/VDD pass 2.353 % (at most 2.5), 16.5 mV at g_slice[1].u_slice
          drop/VSS pass 2.28 % (at most 2.5), 16 mV at g_slice[6].u_slice
    PASS  drc          3 of 3 items passed
          note: the deck ran on 719 of the die's 3591 windows
    PASS  levels       hxc_slice: build/signoff/hxc_slice/report.json says PASS
    PASS  goals        5 of 5 items passed (die area 353,567 um2 at most 353,568)
    SIGNOFF OPEN hxc_top (not signed off): 29 passed; open: slack

Main figures of the top (written to ``runs/signoff.csv`` by the run):

=========================  ==================  ===============================
Figure                     Value               Note
=========================  ==================  ===============================
Setup / hold slack         -10.2 / -3.9 ps     on ing_valid alone, see below
Power                      789.7 mW            761.3 mW of it in the slices
Static IR drop             2.35% VDD, 2.28%    4.70% and 4.69% in sign-off
                           VSS                 top 02
Placed cells (top)         98,549              172,638 synthesized at both
                                               levels together
Wire length                2.02 m              M2 to M7
Clock slew (TT)            41.5 ps             at most 60
=========================  ==================  ===============================

The IR drop matches the trial analysis of the committed grid (e9 in the top
IR drop record: 2.35% and 2.27%). The slack misses are those of flow run 16
in that record, where the steps that came after this commit are also
recorded: on the same flow with the slices' clock pins balanced and the
line-input step (flow run 21, commit 6596392), ``--only slack,electrical``
leaves hold -1.75 ps on ``ing6_valid`` alone, with setup met.

Own checks
----------

The own checks ran after both whole runs, on the same build:

========================  =============================================================
Check                     Result
========================  =============================================================
floorplan, both levels    pass (0 failed; the top's utilization, reserved layer, slice
                          macros and bus routes not judged there, as the check says)
SLVT share                pass: slice 5.8% of cells, top 15.5%, limit 35%
flat timing SS func       setup -26.0 ps (6 endpoints), hold +3.9 ps
flat timing SS shift      met
flat timing FF func       hold -5.2 ps (1 endpoint), setup met
flat timing FF shift      hold -5.2 ps (1 endpoint)
port skew                 slice alone 22.0 ps at SS, 14.1 at FF; top 44.2 to 65.3 ps at
                          SS on every slice, up to 31.0 ps at FF on slices 2 to 5;
                          bound 20 ps
scan shift                pass: 8 chains of the slice, 80 of the top (1,644 cycles)
equivalence               pass: both routed netlists proved equal to the RTL (7 s, 18 s)
coverage                  pass: slice 100% lines and branches, top 98.5% and 97.4%
TDM latency table         not run: the make target passed its arguments without the
                          script's option names and stopped (mended after this run)
========================  =============================================================

``make signoff`` ended with "signoff: 1 of 3 steps failed", the own checks.
The same checks on flow run 21 (commit 6596392) give flat setup -11.6 ps at
SS (55 endpoints, the line outputs of slices 5 and 3), flat hold -3.7 ps at
FF on ``ing6_valid``, and port skew up to 60.6 ps at SS and 24.4 ps at FF,
so the skew grew with the new grid's tree, not with the slices' clock pins
balanced after it. The table script, run alone on this run's workload log, gives
64 pairs at 10 cycles, the same as the committed
table.

Whole run on flow run 21
------------------------

A whole ``signoff run signoff/hxc_top.toml --record`` on the top of flow run
21 (commit 6596392 and the comments of b169354) was started after this
run and stopped after 69 minutes, with DRC at 182 of its 719
windows, to leave the machine to the second DRC draw below; it wrote no
figures. Every group that it finished passed but slack, which the pending
list holds::

    PASS  size, structure, design, placement, bench, crossings, equiv, coverage, rtl
    PASS  gatesim      22 of 22 items passed
    PASS  grid, macros, parasitics, corners, mutants, power
    PASS  electrical   13 of 13 items passed
    OPEN  slack        37 of 39 items passed
          fail hold/func/FF: -0.001752 ns, ing6_valid to g_slice[6].u_slice/ing_valid; 1 of 29721 endpoints miss
          fail hold/shift/FF: -0.001752 ns, the same path
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed (2.35% VDD, 2.28% VSS)

Not finished there: routing, clocks, constrained, exceptions, sdc, drc,
levels, goals, faults and record.

Second DRC draw
---------------

``signoff run signoff/hxc_top.toml --only drc --seed 7`` on the same top of
flow run 21 judged another 719 of the die's 3,591 windows::

    PASS  drc          3 of 3 items passed, 6434 s
          note: the deck ran on 719 of the die's 3591 windows; --seed draws others
          note: 703148 markers lie in 14 rules that stock blocks break too, and are not judged

With the first draw (sign-off 03, and sign-off top 02 before it), the top's
DRC has passed on two draws with no marker in a judged rule. The two draws
were not compared window by window, so their overlap is not known.
