Top placement 03: on the routed slice's views
=============================================

The slice abstract now comes from the routed slice (slice route 01), whose
input registers carry hold buffers. With the top's scan inputs at 350 ps
outside, the 64 scan inputs that cross the spine to the slices missed by up to
114 ps at placement (TNS -3.7 ns), because the slice keeps its own 350 ps
input budget. The top's scan inputs now get 200 ps outside.

=============================  ====================  ======================
Figure                         Before                After
=============================  ====================  ======================
Scan input budget (top)        350 ps                200 ps
WNS / TNS (SS)                 -114.2 ps / -3.7 ns   0 / 0
Worst clk_core path            scan_in[74] to        +16.2 ps, scan_in[75]
                               slice 7               to slice 7
Placed cells                   70,726                70,595
Utilization                    75.8%                 75.8%
=============================  ====================  ======================

The floorplan check passes every item on this placement. The spine's own
worst paths are the scheduler's grant and occupancy counters at +21.0 and
+22.8 ps.
