Top route 02: pin strips, fabric repeaters, stations and the clock tree
=======================================================================

Five top builds (runs 10 to 14 below) and five tree-stage trials were made on
the slice of commit 92ce3cf, whose pin strips are kept clear. The layout
changes are in commits 92ce3cf (slice), db6fa91 (top) and 9d3df5b (tree).
Each top build took 8 to 10 minutes on eight threads. Timing is the flow's
own report at SS unless a line says flat, which is ``make flat-timing`` and
``make port-skew`` with both netlists and each slice's parasitics.

Pin strips
----------

The second whole top run had 10 LVS shorts and 10 M4/M5 spacing markers at
slice pins. Traced in the slice's DEF, the marker at (15.03, 511.12) is a
slice wire of ``ing_data[7]`` from x = 0.045 um on a pinless M4 track of the
west edge, inside the 0.284 um strip that the abstract leaves open, with the
top's wire ending 24 nm from it. The markers at the fabric edge (for example
111.13, 251.60) are the same on M5. The slice now bars every pinless track
of the pin layer inside each strip with a blockage one wire wide (6,576
bars), and the abstract obstructs any wire of a net without a pin left in a
strip (2 shapes, a wire that ends on a pin's track beyond the pin). A first
try with one wide blockage between pin lanes gave 1,436 router markers,
because the wide-metal spacing (72 nm) then applies to the pins' wires.

=====================  ===================  ====================
Slice                  Before (d84b08e)     Pin strips kept clear
=====================  ===================  ====================
Router markers         0                    0
Worst setup (flow)     +25.1 ps             +12.1 ps
Slice wires in strips  on pinless tracks    only the pins' own
=====================  ===================  ====================

The top's LVS and DRC on this slice are judged by the sign-off command,
not by this record.

Fabric hops
-----------

=====  =====================================  ========  ==========  ===========
Run    Change                                 WNS (ps)  Slew over   Router
                                                        0.32 ns     markers
=====  =====================================  ========  ==========  ===========
10     new slice only                         -13.85    at the      0
                                                        stations
11     repeaters on outer outputs             -21.26    46          0
12     repeaters on every outer pin,          -189.9    (stopped)   -
       stations under their pins              at tree
13     inverters kept with their stations     -13.37    0           0
14     tree built without timing              -2.67     0           0
=====  =====================================  ========  ==========  ===========

Run 11 left 46 slew violations. The worst (0.415 ns at a data station of
slice 7) was an ``HB1xp67`` hold cell that the routed repair had put at the
head of the hop, next to the repeater. The inner slices' egress pins missed
too (up to 0.374 ns), because their stations sat near the crossbar and each
station flop drove up to 200 um of the band. The routed repair now keeps
the hops (``ROUTE_KEEP_NETS``), and ``stations.tcl`` packs each station
register under its pin.

Run 12 placed the station flops under their pins but left the inverter after
each egress flop (the scan flop has only an inverted output) to the placer,
which put it in the row channel up to 190 um away. The egress path of slice
6 then missed by 189.9 ps at the tree stage (the inverter took 347 ps). Run
13 packs each such inverter beside its flop.

Run 14, at SS on the flow's parasitics, by class of path:

===============================  =============  =============
Class                            Setup (ps)     Hold (ps)
===============================  =============  =============
Line in (ports to slices)        +5.6           +11.9
Line out (slices to ports)       -2.5           +73.0
Fabric, inner slices (2, 4, 5)   +218 to +295   +13 to +145
Fabric, outer slices (0, 7)      +170 to +220   +45 to +169
Crossbar inputs, outputs         +112, +83      +40, +38
Scheduler, arbiter               +11, +6        +21, +27
===============================  =============  =============

The line ports now bind. In the views their two directions hold about 3 ps
between them, because the port delays count from the register nearest the
mean clock arrival, a top register whose clock path shares only the tree's
first levels with a slice's line registers. The 5% derate on the rest of
both paths takes most of the slice's own line margins (+73.7 ps in, +56.1
ps out, alone). The flow's report gives -2.67 ps on a line input; it stands
in ``signoff/pending``.

Flat timing
-----------

``make flat-timing`` on both netlists, each slice under its instance with the
slice's parasitics, at the sign-off limits (worst slack, ps):

=====================  =====================  ==============  ==============
Corner and mode        Commit d84b08e         Run 13          Run 14
=====================  =====================  ==============  ==============
SS func, setup / hold  +0.6 / met             -24.0 / -19.1   -3.3 / +5.7
SS shift, hold         met                    not run         +5.7
FF func, hold          met                    not run         +4.0
FF shift, hold         +2.8                   not run         +4.0
=====================  =====================  ==============  ==============

In run 13 the line outputs missed setup and the line inputs hold at SS; in
run 14, with the tree built without regard to timing, only the line outputs
of slices 3 and 5 miss, by up to 3.3 ps (36 ends). Hold inside the slices
meets flat at both corners with the slice's own 6 ps repair margin.

Clock tree and port skew
------------------------

Five trials of the tree stage, each on run 13's placement, with the
station-to-port-register skew measured flat on the tree stage's estimates:

=====  ==========================================  =======  =======  ===========
Trial  Tree builder settings                       SS (ps)  FF (ps)  Tree WNS
=====  ==========================================  =======  =======  ===========
A      bounded at 15 ps (as before)                52.5     34.0     -10.1
B      A, built without regard to timing           37.1     27.1     +8.5
C      bounded at 95 ps                            44.7     46.6     -13.9
D      A, with no skew on purpose                  52.5     34.0     -10.0
E      B, with clock gates copied where useful     37.1     27.1     +8.5
=====  ==========================================  =======  =======  ===========

B was kept (run 14). On the routed run 14 the skew is 42.1 ps at SS and
29.2 ps at FF (flat), against 60.3 and 42.3 in run 13 and 33.9 and 20.3 on
commit d84b08e, whose stations sat in compact groups near the crossbar. By
station group, at SS in run 14:

===========================  ===============  ================================
Group (slices 1, 4, 5)       Registers        Mean, against the port registers
===========================  ===============  ================================
Data station                 288              +2.2, +6.7, +13.5 ps
Egress station               289              +0.3, +9.1, +7.8 ps
Configuration request        44               +3.0, +6.2, +19.3 ps
Configuration response       33               +33.9, +28.5, +14.4 ps
Ungated stations             14               -9.2, -4.2, +6.3 ps
Port registers in the slice  680              spread 22 ps
===========================  ===============  ================================

The groups behind clock gates land up to 34 ps late, the small ones worst,
and the slice's own port registers spread over 22 ps, so even groups on the
mean would leave about 11 ps of the 20 ps budget.

A third attempt moved the clock input of each station's gate to another net
of the tree, chosen so that the group's mean late arrival would meet the
slice's port registers (the late arrival at the slice's clock pin plus their
mean latency inside the slice, 230.6 ps at SS, measured on the routed slice).
It was tried twice on trial B's tree, with the groups' offsets timed again
after each pass (the second pass of the second choice found no better net):

=====================================  ===================  ==================
Choice of net                          Worst group offset   After the first
                                       before               pass
=====================================  ===================  ==================
driver's arrival and distance, 80 um   72.3 ps              62.6 ps
nearest load's arrival, 30 um          56.4 ps              41.8 ps
=====================================  ===================  ==================

The second choice takes the small groups onto the slice's registers, but no
net near the gate of a data or egress station arrives early enough to move
those large groups, which stay up to 42 ps late. A top built through routing
with the second choice gave 38.9 ps at SS and 29.3 ps at FF (flat), against
42.1 and 29.2 ps in run 14. It was not kept, and the
skew stays open in ``signoff/pending`` with the figures of run 14. What
limits it is the gated groups' depth below their gates against a slice
whose port registers already spread over most of the budget.

What was not run
----------------

The routed top of run 14 was not yet judged by a whole sign-off run.
