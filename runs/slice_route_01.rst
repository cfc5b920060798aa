Slice route 01: first slice through clock tree, routing and GDS
===============================================================

The slice went from placement 02 through the clock tree, global and detailed
routing, fill and GDS, with timing and hold repair at the slow and fast
corners after the tree. The SRAM clock pins stay on the register tree: the
tree builder gives each SRAM a leaf buffer of its own (9.4 ps of skew at the
tree step). Hanging them on the nearest register leaf instead, as first
planned, clocked them 190 ps late, because their pins sit 85 um above the
last row, so that hook was dropped.

===========  ========  ========  ==========  ====================  =================  ==========
Stage        WNS (ps)  TNS (ps)  Hold (ps)   Overflow / markers    Cells, area (um2)  Time
===========  ========  ========  ==========  ====================  =================  ==========
place        0         0         -10.6       -                     20,821, 2,981      -
cts          +21.0     0         +6.9        -                     22,812, 3,147      27 s
grt          +20.7     0         +7.3        377 over derated      23,600, 3,245      36 s
route        -         -         -           2 markers             23,600, 3,245      24 s
final        +37.3     0         +7.4        -                     same, 25,909 fill  26 s
===========  ========  ========  ==========  ====================  =================  ==========

Cell areas leave out the macros (13,343 um2). Timing up to grt is the flow's
estimate. The 1,895 hold buffers of the tree step go mostly to the input
port registers, whose minimum input delay of 0 counts from the mean clock
arrival.

Global route found no gcell edge short of physical tracks, but 377 tracks
over the router's derated capacity, 363 of them on M6 over the macro row.
Detailed routing converged, within M1 to M6 and with no wire in the 20
reserved M6 bands (``route_bands.txt``). It left two M4 spacing markers at
``rd_out[0]`` of the check-bit macros of sub-banks 2 and 3, whose lowest pin
sits 60 nm above the connection memory that touched it. The connection
memories now stand four M4 tracks lower, and the rerun routed with no marker.

The sign-off command's timing groups on this routed slice (before the
four-track gap), ``--only slack,electrical,clocks``:

=============  ===========  ==========
Mode, corner   Setup        Hold
=============  ===========  ==========
func, SS       +44.8 ps     +14.9 ps
func, TT       +154 ps      +12.4 ps
func, FF       +198 ps      +7.4 ps
shift          9.30 ns      as func
=============  ===========  ==========

Clock latency 218 ps, skew 14.3 ps, port skew 7.6 ps, clock slew 26.8 ps.
Electrical passed once the eight ``scan_out`` ports got output buffers
(``output_buffers.tcl``); before that it failed on them. The worst setup path
is ``u_regs/held_addr[0]`` to ``response_data[8]`` (+44.8 ps), then the ECC
stage (+57.2 ps, up from +2.7 ps at placement).

Not run on the slice yet: DRC, LVS, IR, power, equivalence and the other
sign-off checks.

The flow's final report after the four-track gap gave a worst setup slack of
+29.6 ps in the working tree and +25.1 ps in a clean clone of the same
commit, both with 8 threads and 0 router markers. The cause of the 4.5 ps
difference was not found; figures of the flow are taken as good to about
5 ps until it is.
