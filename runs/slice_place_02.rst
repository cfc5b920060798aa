Slice placement 02: connection memories below the check-bit macros
==================================================================

Placement 01 stopped at 48.6% utilization because the connection memories,
below the bank row at the south-east corner, set the slice's height. The
check-bit macros (42 um) are half as tall as the data macros (84 um), so the
space below each is free. The connection memories now sit there, below the
check-bit macros of sub-banks 2 and 3, pins west, and the floorplan generator
derives the height from the count. Its floor is the 520 line pins, which need
one M4 track each on the west edge below the row (1.05 tracks a pin now).

The slice's abstract is written from this placement: the LEF with the reserved
M6 bands open and supply pins on M6, and one Liberty view per corner, each in
a session with only that corner loaded (clock-to-output of one arc 220, 149
and 107 ps at the slow, typical and fast corners).

=======================  ====================  ====================
Figure                   Placement 01          Placement 02
=======================  ====================  ====================
Synthesized cells        16,462                16,855
Outline                  262.7 x 129.3 um      262.7 x 112.3 um
Utilization              48.6%                 56.0% (55.3% by the
                                               floorplan check, over
                                               the die)
WNS / TNS (SS)           0 / 0                 0 / 0
Worst path               +4.6 ps, ECC stage    +2.7 ps, ECC stage
Scan chains              8 of 467 to 468       8 of 468 to 469
Hold before repair       -9.6 ps (scan_in)     -10.6 ps (scan_in)
=======================  ====================  ====================

Worst paths::

    u_egress/input_word[273] -> ecc_uncorrect     +2.7 ps
    u_egress/input_word[273] -> egr_err           +8.5 ps

Not run here: clock tree, routing and IR. The placed views still show the
clock as one unbuffered net (1.43 pF at the clock pin); views from a stage
with a clock tree will replace them.
