Sign-off top 02: the top with repeaters, stations under their pins and the signed-off slice
===========================================================================================

One whole run of ``signoff run signoff/hxc_top.toml --record`` was made on
the routed top of top route 02 (run 14), built from commit db6fa91 with the
tree setting of 9d3df5b, from a clean checkout of commit 938389c, with the
slice that sign-off slice 02 passed. An earlier ``--only`` run of the layout
groups on the same top (stopped before its constraint checks) had already
shown LVS and electrical passing, and that the pending rows for them were
stale.

The run, check by check::

    PASS  structure, placement, crossings, equiv, grid, rtl, macros
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage, mutants
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
          note: timed by the project's Liberty views as given, not flat: hxc_slice
    PASS  power        4 of 4 items passed
          note: each hxc_slice counts with the 95.17 mW of its own run
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.7027 % (at most 2.5), 32.9 mV at g_slice[0].u_slice (146.379, 551.456)
          fail drop/VSS: 4.69 % (at most 2.5), 32.8 mV at g_slice[7].u_slice (421.053, 72.136)
    PASS  routing, clocks, exceptions, constrained, sdc
    PASS  drc          3 of 3 items passed
          note: the deck ran on 719 of the die's 3591 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hxc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

The run took 2 hours 32 minutes, most of it in DRC.
Its figures (also in ``runs/signoff.csv``): setup slack +2.7 ps and hold
slack +2.8 ps on the slice views, 790.2 mW with the slices, 2,055,900 um of
wire, 63,956 timed endpoints, 23 exceptions. The slice's passing run was
stored where ``levels`` reads it (``build/signoff/hxc_slice``) while this run
went on, before the check ran.

What changed against sign-off top 01
------------------------------------

=========================  ===============================  ==============================
Check                      Sign-off top 01 (run 02)         Sign-off top 02
=========================  ===============================  ==============================
lvs                        10 shorts at slice pins          pass
electrical                 74 pins over the slew limit;     pass
                           2 reset ports unbuffered
crossings                  scan inputs of the slices        pass
constrained, exceptions    read a file changed in the run   pass
levels                     slice GDS not judged by its own  pass
                           run
ir                         pass, with no slice power        4.70% (fail)
drc                        10 M4/M5 spacing markers         pass (0 markers in judged rules)
=========================  ===============================  ==============================

IR drop
-------

The two earlier whole runs of the top passed ``ir`` because no slice run was
on record, so the slices drew no current (25.8 mW for the top's own cells).
With the slice's recorded run the drop analysis adds 95.17 mW for each
slice, 790 mW in all, and feeds each slice's current into the top's grid at
one node, the slice's centre. The drop there is 32.9 mV on the west slices
and 21 mV on the east ones (0.7 V supply). The top's own cells see at most
7.6 mV (1.1%). In the slice the current is drawn along its 19 M6 supply
straps of each rail, so the analysis of a single node overstates what the
slice sees, but no figure of the distributed drop exists yet.

A trial with the top's M7 supply pairs at half their pitch over the whole die
(5.4 um, in a separate build, judged by ``--only ir``) shows how far the grid
near a slice's centre moves the figure:

======================  ================  ================  ================
Top grid                Drop on VDD       Drop on VSS       Flow's WNS (SS)
======================  ================  ================  ================
M7 pairs every 10.8 um  4.70% (32.9 mV)   4.69% (32.8 mV)   -2.67 ps
M7 pairs every 5.4 um   3.96% (27.7 mV)   3.97% (27.8 mV)   -12.51 ps
======================  ================  ================  ================

Halving the M7 pitch takes 0.7 points off, and the flow's final setup
slack fell by 10 ps (its worst path was not read). It was not kept. The node at the
slice's centre meets the grid through the slice's own M6 pin straps, so the
next trial is more M6-to-M7 cuts there and a second M8/M9 strap pair over
each slice's centre, judged the same way.

Not run: a second DRC draw (``--seed``) on the top, whose first draw judged
719 of the die's 3,591 windows.
