Top placement 02: first top on the real slice abstract
======================================================

The top now reads the slice's own abstract (slice placement 02) instead of
the budget stand-in of placement 01, and its die follows from the new slice
outline. Scan chains are built per clock domain and start near their pins.

Three faults came up on the way and were fixed:

* The east slices' placement snapped by 0.04 um and made one channel
  12.012 um wide, over the 12 um limit. The channels are now planned one
  placement pitch short (11.86 to 11.92 um).
* The bottom row of bump pads overhung the M9 straps, so M8 and M9 now run to
  the die edge.
* The scan feed from the spine's west end to the east column's slices missed
  by 59 ps. Each slice's scan pins moved to the east end of its fabric edge,
  and each slice's scan ports to the end of the spine nearest it.

=============================  ====================  ======================
Figure                         Placement 01          Placement 02
=============================  ====================  ======================
Slice views                    budget stand-in       slice placement 02
Synthesized cells              37,819                37,883
Die                            542.1 x 666.4 um      547.4 x 603.2 um
WNS / TNS (SS)                 -2.4 ps / -4.89 ns    0 / 0
Worst path                     line outputs          +6.9 ps, scan_in[21] to
                                                     slice 0
Hold before repair             not read              +1.1 ps
Chains mixing clock domains    1                     0
First flop of a chain from     up to about 500 um    24 to 74 um
its pin
=============================  ====================  ======================

Other worst paths: ``scan_in[31]`` to slice 1 at +8.4 ps, and the cell
scheduler to the arbiter at +24.9 ps inside the spine. In an earlier run of
the same RTL the scheduler's occupancy counter (a shared +1/-1 adder chain)
missed by 20 ps, so it is marginal.

The floorplan check passes every item at both levels: 8 slices in their
orientations, line pins beside their slices, no standard cell over a slice,
16 chains of 104 to 822 flops traced from scan_in to scan_out, none ending on
a synchronizer's first stage.

Not run here: clock tree, routing, IR, and the crossbar faces' global route
on this die (the figures of placement 01 stand until then).
