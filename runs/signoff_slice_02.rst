Sign-off slice 02: the slice with its pin strips kept clear
===========================================================

Two whole runs of ``signoff run signoff/hxc_slice.toml --record`` were made
on the slice built at commit 92ce3cf, the GDS that the top merges, each from
a clean checkout of the commit named (runs 03 and 04 of the sign-off
command).

Run 03 (commit 92ce3cf) passed all 28 judged groups and failed only its
``record`` check::

    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row hxc_slice:record: remove the row

The row was removed and the figures committed (commit f4bf021). Run 04, on
that commit and the same layout, ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs, drc, electrical, routing, macros, grid, placement
    PASS  bench        14 of 14 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 65 of the die's 324 windows; --seed draws others
    SIGNOFF PASS hxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================  =================  ==================
Figure               Sign-off slice 01  Sign-off slice 02
===================  =================  ==================
Setup slack, SS      +38.7 ps           +21.1 ps
Hold slack           +8.1 ps            +4.1 ps
Power                95.5 mW            95.2 mW
Cell area            3,303.7 um2        3,223.1 um2
Wire                 373,740 um         372,380 um
===================  =================  ==================

The slack figures fell with the rebuild that keeps the pin strips clear (see
the top route 02 record); the placement and tree moved with it. The hold
slack of 4.1 ps is below the 6 ps margin that the flow repairs to, since the
sign-off extraction differs from the flow's. Flat timing of the top still
meets hold at both corners (+5.7 ps at SS, +4.0 ps at FF).

The slice's own mutant draw left survivors 13, 16, 21 and 28 of the general
draw and 109 of the control draw, above both bars. Survivor 102 of the
control draw was set aside by the command's own rule and redrawn.

Not run: a second DRC draw (``--seed``) on the slice.
