Top placement 01: first top on a budget abstract
================================================

The first placement of ``hxc_top`` ran before the slice flow wrote its
abstract, on a LEF and Liberty made from the slice's outline and port
budgets. Its figures are estimates for that reason.

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Synthesized cells      37,819 (12,435 registers), slices as black boxes
Die                    542.05 x 666.36 um, spine 120.13 um
Placed cells           69,511 (17,951 taps)
WNS / TNS (SS)         -2.4 ps / -4.89 ns
Global route overflow  3 tracks
=====================  ==============================================

All 2,056 failing endpoints are line outputs, each short by about 2.4 ps. The
slice may use its whole 350 ps output budget, and the fastest port buffer
(BUFx6f, SLVT) takes about 23 ps with derate into 4 fF, against the plan's
20 ps allowance. The slice's own line budgets are therefore tightened to leave
30 ps for the buffer.

Changes that came from reading the paths and the picture, before this run:

===============================================  ==================================================
Cause                                            Change
===============================================  ==================================================
Port buffers legalized over the slices           held in the edge strips: WNS -520 ps to -29 ps
Stations drifting to the die centre              held in spine bands under their column
Crossbar spilling into the column channel        soft blockage: overflow 449 to 50
Repeaters zig-zagging on fabric nets             left unbuffered, stations drive the slices
===============================================  ==================================================

Crossbar faces at global route (tracks free of supply straps):

=====  ===========  ==================  ==================
Face   Nets         M4                  M6
=====  ===========  ==================  ==================
West   2,761        1,579 / 2,502, 63%  885 / 1,757, 50%
East   2,204        1,297 / 2,502, 52%  737 / 1,757, 42%
=====  ===========  ==================  ==================

Open from this run: the scan chains mixed ``clk_ahb`` and ``clk_core`` flops
(9 of 104 ``clk_ahb`` flops fed by a ``clk_core`` flop), and two chains started
about 500 um from their pins.
