Sign-off 11: make signoff from a clean checkout of c214282
==========================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of commit
c214282, with an empty ``build/`` (07:28 to 08:59). It built both levels
from their sources, ran the whole sign-off of each level, then the
project's own checks. Both levels gave SIGNOFF PASS. Of the own checks only
the station skew failed, on the case that ``signoff/pending`` lists. The
record rewrote ``runs/signoff.csv`` and ``make latency-records`` copied the
run's latency tables (commit 30f92a9).

Change since sign-off 08
------------------------

=========  ======================================================================
Commit     Change
=========  ======================================================================
831db63    The AHB reset puts the slave in DRAIN, a constant, so that a
           simulation from X starts (the fault that sign-off 08's own checks
           found).
56834f6    Only the even slices' line inputs are held to the 12 ps hold
           allowance (``runs/top_hold_01.rst``).
b51fa93    The routed repair frees a kept net whose load slew is over 290 ps.
=========  ======================================================================

The commits after b51fa93 up to c214282 change documents, run records and
pictures only.

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 27 groups passed (lock not applicable in a clone
without the locked limits beside it)::

    PASS  slack        36 of 36 items passed, 85 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 765 s
    figures: ... synth_cells=16523 die_area_um2=29508 cell_area_um2=3230 power_mw=94.966 period_ns=0.74 setup_slack_ns=0.024092 hold_slack_ns=0.009479
    SIGNOFF PASS hxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``hxc_top``: SIGNOFF PASS, 29 groups passed::

    PASS  slack        39 of 39 items passed, 588 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  mutants      2 of 2 items passed, 1901 s
    PASS  drc          3 of 3 items passed, 2684 s
    figures: ... synth_cells=38085 die_area_um2=3.5357e+05 cell_area_um2=13288 power_mw=789.29 period_ns=0.74 setup_slack_ns=0.008675 hold_slack_ns=0.003149
    SIGNOFF PASS hxc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

=====================  ======================================  ======================================
Item                   ``hxc_slice``                           ``hxc_top``
=====================  ======================================  ======================================
setup, func SS         +24.1 ps, ``ing_valid`` to              +8.7 ps, ``ing7_data[9]`` to
                       ``u_ingress/port_valid``                slice 7's ``ing_data[9]``
hold, func FF          +9.5 ps, ``ing_data[69]`` to            +3.1 ps, slice 0's config request
                       ``u_ingress/port_data[69]``             station to slice 2's (scan input)
output setup, SS       -                                       +78.2 ps, ``egr1_data[0]``
static drop, VDD/VSS   0.246% / 0.258%                         2.348% / 2.275%
power                  94.97 mW                                789.29 mW
DRC                    65 of 324 windows                       719 of 3,591 windows
gate simulation        22 of 22                                24 of 24
bench                  14 of 14                                16 of 16
=====================  ======================================  ======================================

Own checks
----------

=====================  =====================================================
Check                  Result
=====================  =====================================================
Flat timing            met: SS setup +9.8 ps, hold +9.2 ps; FF hold +3.7 ps
                       (func and shift)
Station skew           top 24.9 ps at SS on slice 0 (37 of 652 pairs over
                       20 ps), the other fifteen cases met (FF worst
                       18.0 ps on slice 0); slice alone 13.1 ps SS,
                       10.2 ps FF
TDM latency            64 pairs at 10 cycles on the bench's run, at RTL and
                       on the final netlists, in the four-state simulation
                       from X that failed in sign-off 08
Other                  floorplan (both levels), SLVT share (4.0% slice,
                       15.9% top), scan shift (8 and 80 chains),
                       equivalence (both levels proved), coverage (slice
                       100% / 100%, top 98.5% / 97.0%), views read-back
                       (28 of 28) and cell origins passed
=====================  =====================================================

Mutants
-------

=============  =================  ==================================================
Level          Caught             Survivors
=============  =================  ==================================================
``hxc_slice``  86.7% / 95%        13, 16, 21, 28 (all), 110 (control)
``hxc_top``    100% / 85%         97, 103, 106 (control)
=============  =================  ==================================================

Top mutant 31 (slice 6's ring manager count without its reset), a survivor
in sign-off 08, was proved equivalent in this draw and is not counted; 27
and 28 were set aside by the command's rule. Top survivor 97 is sign-off
08's 99: the step from BUSY to CLOSE in ``hxc_ahb_slave.sv`` without the
acknowledge, which differs only where core-ready falls inside a transfer;
no bench run reaches that case. All eight survivors stay listed as misses
of the bench.

Release runs
------------

On the same build, from a clean checkout of 30f92a9 (which adds only the
record of this run to c214282) with the locked limits beside it,
``signoff run signoff/hxc_slice.toml --release`` and then ``signoff run
signoff/hxc_top.toml --release``, each with an output folder of its own, one
at a time (09:19 to 10:19)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hxc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2804 s
    PASS  faults       1 of 1 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hxc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release bars passed at both levels, and each run's figures matched
those that the recorded run wrote to ``runs/signoff.csv``. The views of
this build and their read-back are in ``runs/views_03.rst``.

Not run
-------

No second DRC draw on this build. The antenna group does not apply in
ASAP7.
