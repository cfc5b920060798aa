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

Not run here: a whole run on commit 6596392 or later, and a second DRC draw
of this layout.
