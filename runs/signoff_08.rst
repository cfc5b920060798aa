Sign-off 08: make signoff from a clean checkout of 4f07751
==========================================================

``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of commit
4f07751, with an empty ``build/`` (02:57 to 04:41). It built both levels from
their sources, ran the whole sign-off of each level, then the project's own
checks. Both levels gave SIGNOFF PASS. The own checks failed on two: the
station skew, which is listed, and the TDM latency run on the final netlists,
which found a fault of the RTL. The RTL was mended (831db63), so the current
commit's layout is not this one. The record rewrote ``runs/signoff.csv``,
which is kept with this run's figures of both levels.

Change since sign-off 07
------------------------

=========  ======================================================================
Commit     Change
=========  ======================================================================
648ec32    The clock trunk's nets named apart from their cells.
4f3c86d    CREDIT_INIT reaches the requests on the edge on which it lands; an
           AHB transfer ends once its handshake has closed and start has no
           reset term; ECC_INJECT positions of 72 or more flip nothing.
e4e32e7    The route check reads hold slack (``runs/route_check_01.rst``).
cb410e0    The AHB reset waiver names only the registers that the reset clears.
44fa5da    Bench tests ``credit_rewrite``, ``ahb_reset_cut``,
           ``ecc_position`` (``runs/bench_02.rst``).
4f07751    The routed repair holds the line inputs to a 12 ps allowance
           (``runs/top_hold_01.rst``).
=========  ======================================================================

Whole runs
----------

``hxc_slice``: SIGNOFF PASS, 27 groups passed (lock not applicable in a clone
without the locked limits beside it)::

    PASS  slack        36 of 36 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 709 s
    figures: ... synth_cells=16523 die_area_um2=29508 cell_area_um2=3230 power_mw=94.966 period_ns=0.74 setup_slack_ns=0.024092 hold_slack_ns=0.009479
    SIGNOFF PASS hxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``hxc_top``: SIGNOFF PASS, 29 groups passed::

    PASS  slack        39 of 39 items passed, 925 s
    PASS  drc          3 of 3 items passed, 3227 s
    figures: ... synth_cells=38096 die_area_um2=3.5357e+05 power_mw=790.69 period_ns=0.74 setup_slack_ns=0.002786 hold_slack_ns=0.002139
    SIGNOFF PASS hxc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Own checks
----------

=====================  =====================================================
Check                  Result
=====================  =====================================================
Flat timing            met: SS setup +4.0 ps, hold +8.3 ps; FF hold +4.5 ps
                       (func), +2.1 ps (shift)
Station skew           top 26.0 ps at SS on slice 0, the other fifteen cases
                       met; slice alone 13.1 ps SS, 10.2 ps FF
TDM latency            64 pairs at 10 cycles on the bench's run and at RTL;
                       the run on the final netlists failed (below)
Other                  floorplan, SLVT share, scan shift (8 and 80 chains),
                       equivalence, coverage, views read-back (28 of 28)
                       and cell origins passed
=====================  =====================================================

The run on the final netlists is a four-state simulation from X with the
team's simulator::

    ERROR [33] workload: HRDATA changed from 00000000 to xxxxxxxx while HREADYOUT is low
    ERROR [10857] workload: read 0x00000000: HREADYOUT low for 4000 cycles of its address phase
    BENCH FAIL: AHB port hangs

Cause: since 4f3c86d the AHB reset chose the slave's state (DRAIN or IDLE)
from request and acknowledge, which no reset clears and which are unknown at
power-up until core reset clears them, so in a simulation from X the state
took X and kept it. The sign-off's own gate simulation, which starts from
seeded values and from ones, passed. Fix (831db63): the reset puts the slave
in DRAIN, a constant, which behaves as IDLE once the handshake has closed.

Mutants
-------

=============  =================  ==================================================
Level          Caught             Survivors
=============  =================  ==================================================
``hxc_slice``  86.7% / 95%        13, 16, 21, 28 (all), 110 (control)
``hxc_top``    96.7% / 85%        31 (all), 99, 103, 106 (control)
=============  =================  ==================================================

The slice's survivors and the top's 31, 103 and 106 are those of mutants 03
(the top's 102 and 105 there). Top survivor 99 is new: in
``hxc_ahb_slave.sv`` the step from BUSY to CLOSE no longer waits for the
acknowledge. CLOSE then waits for request and acknowledge to be low, which
the request keeps high until the acknowledge, so the transfer's timing is
unchanged; the mutant differs only where core-ready falls between the
request and its acknowledge, through the bridge's ``busy`` term. No bench run
reaches that case; it was not worked on. All nine stay listed as misses of
the bench. The draw on the RTL of 831db63 was not completed in this record.
