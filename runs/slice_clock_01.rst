Slice clock 01: a shallower slice tree
======================================

The slice's tree puts its registers 192 to 240 ps behind its clock pin at SS
(the slow view's least and greatest clock tree path at zero input slew), and
everything that exchanges data with a slice must be clocked that much later
than the slice's pin. Five buffer levels set it, each 37 to 69 ps at SS: the
root (``BUFx12``, fanout 5), two levels that fan out across the slice with
little load (a ``BUFx24`` at 32 fF takes 69 ps, most of it the cell's own
delay), the clock gates' level and the leaves (``BUFx10``, 16 to 26
registers each).

Two changes to the slice's tree were each built from the placed slice of
commit 70f4045 through the routed views, in a copy of the tree, and compared
with the same slice as sign-off 06 built it.

=======================================  =============  ==============  =========  ============
Change                                   Slow view      Fast view       Tree skew  Final setup
                                         clock tree     clock tree      at the     slack
                                         path (ps)      path (ps)       tree (ps)  (ps)
=======================================  =============  ==============  =========  ============
none (sign-off 06)                       192.3 - 239.9  114.2 - 136.7   8.0        +15.4
clock wires estimated on M5              192.3 - 239.9  the same        8.0        +15.4
buffer list ``BUFx8``, ``BUFx12f``,      170.7 - 223.6  107.1 - 126.2   10.8       +17.3
``BUFx16f``
=======================================  =============  ==============  =========  ============

The wire setting changed nothing, since the tree builder prices its trunks by
the layers on which they will be routed, not by the estimate. The shorter
buffer list took 16 to 22 ps off the slow view's clock tree path and added
2.8 ps to the tree's own skew. It is not kept: 16 ps less on each side of a
station hop saves under 2 ps of derate, and the tree's skew takes 3 ps more
of the slice's 15 ps bound.

Not run: the slice's whole sign-off, its port register spread and flat
timing on either change. The final setup slack is the flow's own final report
(sign-off 06's slice signed off at +18.9 ps).
