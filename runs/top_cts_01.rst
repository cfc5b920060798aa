Top clock tree 01: the top does not route yet
==============================================

The top's clock tree from ``clk_core`` has 12,337 sinks in 16 levels. The
builder balances the slices' clock pins (about 360 to 410 ps) against the
insertion delay that the slice views give (about 205 ps), so the spine's
registers land at 550 to 625 ps. The ``clk_ahb`` tree has 106 sinks, 126 ps
of insertion and 0.9 ps of skew.

After repair at the slow corner (placement estimate): WNS -245.9 ps, TNS
-23.9 ns, hold -44.1 ps, 75,014 cells. The same run on 6 threads gave TNS
-9.7 ns and other failing paths, so thread counts stay pinned at 8.

Station-to-slice-port-register skew, estimated with the slice's internal
latency from its views: 36.1 ps at the slow corner (7 of 8 slices within
19.3 ps) and 30.6 ps at the fast one, against the 20 ps budget.

Worst paths:

==================================================  ==========
Path                                                Slack
==================================================  ==========
top ``scan_in`` ports to slice ``scan_in``           -202 ps
``scan_in`` to ``clk_ahb`` scan flops (740 ps        -246 ps
bound)
line outputs ``egr*_data``                          -108 ps
scheduler occupancy counters                        -48 ps
==================================================  ==========

Global route stopped (GRT-0116): 912 nets must leave the 5 um edge strip
beside slice 5, where the router counts only 509 tracks. Each slice's 520
line pins sit within 26 um of its edge next to the spine, with the die's pins
and port buffers in that same strip. A trial with 15 um edge strips routed
globally with no edge short of tracks; there, setup failed only on the two
scan cases, and hold missed by up to 74 ps at the fast corner on the data
stations fed from the slices, whose fabric nets carry no repeaters.

Open from this run: the edge strip's width (the plan gives 5 um), the scan
feed's constraints or a register on it, and skew control between stations
and slices. The flow's own variant of the constraints now gives the scan
inputs only hold checks at speed, as it did for ``scan_en``.
