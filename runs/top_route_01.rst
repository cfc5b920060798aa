Top route 01: the first top to GDS
==================================

The top was taken from synthesis to GDS on commit 80f6340, on the routed
slice of the same commit, in about eight minutes on eight threads. The
widened edge strips (15 um) let it route globally with no gcell edge short
of tracks, and the detailed router left no marker.

=====================  ===========================================
Stage                  Result
=====================  ===========================================
Floorplan              die 567.38 x 623.16 um, channels 11.86 to
                       11.96 um, edge strips 14.97 to 15.14 um
Placement              WNS 0 at the slow corner (estimate)
Clock tree             12,337 sinks, bounded at 15 ps of skew
Global route           overflow 329 tracks on 324 gcell edges, all
                       within the physical tracks
Detailed route         0 markers, also after the routed repair
Cells                  91,583 standard cells (check-vt)
=====================  ===========================================

Hold on the fabric nets
-----------------------

The first routed top (same flow without the routed repair) missed hold by
up to 57.6 ps at the fast corner on 1,244 ends. Most were slice read data
into the data stations and scan hops between station flops. Hold repair
before routing had left them alone, because ``place_slices.tcl`` keeps every
fabric net without repeaters, and the station flops' outputs that start the
scan hops lie on such nets. The routed repair (``flow/common/route_eco.tcl``)
extracts the routed wires, frees the kept nets for hold repair only, keeps
them again for setup repair, and routes the changes:

=================================  ==========  =========
Routed repair                      Setup (ps)  Hold (ps)
=================================  ==========  =========
Before (flow's constraints)        -27.1       -39.1
After                              -1.2        +5.4
=================================  ==========  =========

It added about 3,500 hold buffers, and the detailed router closed at 0
markers. The flow's final report, after fill, gives WNS -13.52 ps at the
slow corner on ``egr3_data[17]``: the line outputs carry up to four hold
buffers from the repairs before routing, which the setup repair does not take
out again.

A trial that delayed each slice's clock pin by one buffer until its port
registers met the mean arrival at its stations, ahead of the routed repair,
left 761 hold misses instead of 1,244 but setup at -29.1 ps instead of -4.3
ps (on the earlier database), so it was not kept.

Flat timing and skew
--------------------

``make flat-timing`` on the final netlists and parasitics of both levels:

===========  ======  ==================  ================
Corner       Mode    Setup WNS (ps)      Hold WNS (ps)
===========  ======  ==================  ================
SS           func    -24.5 (168 ends)    +7.1
SS           shift   +8,358.1            +7.1
FF           func    +64.5               +3.1
FF           shift   +8,623.4            +3.1
===========  ======  ==================  ================

The SS func figure is with the scan inputs cut in the functional mode
(``constraints/hxc_top.func.sdc``). Before that cut, scan inputs to the
slices' first scan flops missed by up to 385.5 ps at speed, since the
flow's own variant of the constraints leaves them without setup checks. The
168 ends left are line outputs of slices 3, 6 and 7, whose port budget flat
timing takes from the mean arrival over every register, slice registers
included.

``make port-skew`` at the slow corner: the slice alone spreads its 680 port
registers over 15.7 ps. Flat, the worst station-to-port-register skew per
slice is 28.1, 22.1, 19.4, 8.1, 34.7, 18.7, 28.4 and 15.6 ps (slices 0 to 7),
so four slices exceed the 20 ps budget. The stations of one slice spread over
18 to 44 ps, because the data stations' registers lie behind a clock gate.
The fast corner was not run, since the make target stops at the first
failing corner.

SLVT share: 5.0% of the slice's cells and 13.8% of the top's (``make
check-vt``), against at most 35%.

Shorts at slice pins
--------------------

The first whole sign-off run on the top (stopped before its DRC, see Sign-off
top 01) traced 9 shorts in the top's GDS, all between top nets that meet
pins of one slice (for example ``fab_egr_data[139]`` and ``clk_core`` of
slice 4). The slice abstract leaves a strip open along each pin edge on the
pin's layer, 0.2 um deeper than the pins, so that the top reaches the pins on
their own layer. The slice's own wires and straps in those strips (380 shapes
on M4 and 248 on M5, counted from the routed slice's DEF) are not in the
abstract, and the top routes over them.

Two trials obstructed those shapes in the abstract. Leaving out the wires
that reach a pin, the top's global route stopped with DRT-0073 (no access
point for 362 slice pins). Keeping them, less the pin shapes, left 1,144
pins without access. Both were taken back (commit d84b08e), and the shorts
stay open in ``signoff/pending``.

Rebuilt on the frozen RTL
-------------------------

Both levels were rebuilt on commit d84b08e (frozen slice outline, AHB port
buffers kept, the scan inputs cut in the functional mode). The slice came
out as before (worst setup +25.09 ps in the flow's report). The top:

===========================================  =====================
Figure                                       Rebuilt top
===========================================  =====================
Routed repair, before (setup / hold)         -5.6 / -33.9 ps
Routed repair, after (setup / hold)          -4.3 / +6.0 ps
Flow's final report, SS                      WNS -10.07 ps (line
                                             outputs)
Router markers                               0
Cells (check-vt)                             86,629, SLVT 13.5%
===========================================  =====================

``make flat-timing``, both final netlists with each slice's parasitics:

===========  ======  ================  ================
Corner       Mode    Setup WNS (ps)    Hold WNS (ps)
===========  ======  ================  ================
SS           func    +0.6              +6.9
SS           shift   +8,314.9          +6.9
FF           func    +148.2            +5.6
FF           shift   +8,608.4          +2.8
===========  ======  ================  ================

``make port-skew``: the slice alone spreads its port registers over 15.7 ps
(SS) and 14.3 ps (FF). Flat, the worst station-to-port-register skew is
33.9 ps at SS (slices 1, 3, 5 and 7 over 20 ps) and 20.3 ps at FF (slice 6),
so the 20 ps budget is not met. ``make check-floorplan-final``, ``make
equiv`` (slice 11 s, top 30 s) and ``make scan-shift`` (8 and 80 chains) all
pass on these netlists. The outline check reads a slice utilization of 57.2%
over the floorplan's core (56.0% placed), macro channels of 7.884 um, top
channels of 11.856 to 11.964 um, a 119.88 um spine and edge strips of 14.97
to 15.14 um.

In a clean clone of commit 2a57e36, where the functional mode bounds the
scan inputs between the clocks instead of cutting them, the flow's final
report gave WNS 0 (worst +0.15 ps) at the slow corner on the rebuilt top,
against -10.07 ps on the build of d84b08e.
