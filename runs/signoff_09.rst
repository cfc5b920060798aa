Sign-off 09 and 10: stopped runs, and the top of b51fa93
========================================================

Two more ``make signoff SIGNOFF_RUN_ARGS=--record`` runs on clean checkouts
were started after sign-off 08 and stopped before their end, each once a
check of the same layout run alongside had shown a miss that the whole run
would repeat. Neither wrote a record that is kept.

=========  ========  ==============================================================
Run        Commit    Outcome
=========  ========  ==============================================================
09         831db63   ``hxc_slice`` SIGNOFF PASS (27 groups). ``hxc_top`` stopped
                     after 16 groups: slack failed (setup -3.3 ps at SS on
                     ``ing7_data[94]``, one endpoint) and electrical failed (slew
                     0.336 ns against 0.32 on ``_066840_/A``); the other 14 passed,
                     gate simulation (24 runs) and bench (16 items) among them.
10         56834f6   stopped in the slice's run, after 18 groups had passed, when
                     the same top's electrical group had failed on the same pin in
                     a working-tree build (below).
=========  ========  ==============================================================

Misses and fixes
----------------

The setup miss came from the 12 ps hold allowance on every line input: the
repair had put a 56 ps (SS) hold cell on ``ing7_data[94]``, where the flow read
25.6 ps of setup. Commit 56834f6 holds only the even slices' line inputs to
the allowance (``runs/top_hold_01.rst``).

The slew miss is a kept hop, ``fab_repeater_7_fab_arr_valid_hop``, which ran
336 um from its repeater to an AND2 that placement had put in the spine. Kept
nets take no repair but hold, so nothing buffered it, and the flow's own
final report listed it (0.346 ns) without failing. Commit b51fa93 frees a
kept net whose load slew is over 290 ps for the slew repair.

The top of b51fa93
------------------

Built in the working tree (not a clean checkout), with the slice of the same
sources:

===================================  ==============================================
Check                                Result
===================================  ==============================================
``make check-route``                 pass: 0 router markers, setup +4.8 ps, hold
                                     +13.5 ps (flow's final report)
sign-off ``--only electrical,        electrical 13 of 13, slack 39 of 39: setup
slack,parasitics``                   +8.7 ps at SS, hold +3.1 ps at FF
sign-off ``--only``, 19 groups       passed: size, placement, grid, macros,
                                     structure, crossings, equiv, rtl, lvs,
                                     parasitics, corners, power (790.7 mW),
                                     gatesim (24 of 24); routing, clocks, sdc,
                                     constrained, exceptions and levels had not
                                     ended when this was recorded
``make mutants`` (sign-off's         pass: all 100% (30 of 30), control 85%
mutants group)                       (17 of 20); survivors 97, 103 and 106, where
                                     97 is sign-off 08's 99
CI's other ``make`` targets          passed: model-test, reset-x, bench,
                                     coverage, early, check-floorplan,
                                     check-route, equiv, scan-shift
``make latency-gates`` (top of       pass: 64 pairs at 10 cycles at RTL and on the
56834f6, same RTL)                   netlists, in the four-state simulation from X
                                     that failed in sign-off 08
===================================  ==============================================

Not run on the top of b51fa93: DRC, static drop, the station skew, flat
timing and the other own checks, and the whole ``make signoff``.
