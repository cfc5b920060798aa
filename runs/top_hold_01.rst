Top hold 01: line inputs at FF
==============================

On the top built from commit cb410e0 (working tree, not a sign-off), sign-off's
slack group missed hold at FF on 15 line inputs of slice 0, by 4.8 ps at worst
(``ing0_data[217]``), while the flow's final report read +11.9 ps as its worst
hold. The same ports had 78 to 123 ps of setup slack at SS.

Cause
-----

The two timings were compared port by port, with the flow's routed database,
its own extraction and two corners on one side, and sign-off's database,
extraction and FF corner alone on the other:

======  ==========================  =====================================
Slice   Hold of its line inputs,    Sign-off less flow, ps
        sign-off, worst (ps)
======  ==========================  =====================================
0       -4.8                        -12.8 to -10.8
1       +6.7                        -1.2 to +1.1
2       +9.6                        -4.4 to -2.5
3       +10.2                       -0.9 to +1.6
4       +11.5                       -4.6 to -1.8
5       +8.9                        -0.7 to +1.2
6       +3.5                        -5.5 to -3.3
7       +6.7                        -1.1 to +1.3
======  ==========================  =====================================

On slice 0 sign-off clocks the slice pin 15.8 ps later at FF (239.8 against
224.0 ps). Most of it is the leaf wire from ``clock_leaf_0`` to
``clock_pin_0``: 26.9 ps of wire delay and 82 ps of slew at the pin driver
in sign-off, 20.5 ps and 63 ps in the flow. Both extractions give the net the
same total resistance and capacitance (1,924 and 1,916 ohms, 21.4 and 22.2 fF),
but sign-off's has the 130 um wire as one segment with its coupling lumped at
its ends, and the flow's has it in 40 segments. The kit's via resistances,
which sign-off sets before it extracts, moved the gap by 1 ps only. The rest
of the gap is the register that the port delays count from: sign-off picks it
at FF alone (302.5 ps), the flow for both corners (297.7 ps).

Fix
---

``flow/hxc_top/line_hold.tcl`` lowers the line inputs' -min delay by 12 ps
(``LINE_INPUT_HOLD_ALLOWANCE``) while the routed repair runs, so that their
hold is repaired to the 6 ps margin and the allowance together; the
constraints are read again after the repair. Every line input has a window
(hold at FF plus setup at SS) of at least 44 ps, and those short of hold had
at least 35 ps of setup.

======================  =====================  =====================
Top                     Setup at SS (ps)       Hold at FF (ps)
======================  =====================  =====================
cb410e0                 +9.0                   -4.8 (15 endpoints)
with the allowance      +2.8                   +2.1
======================  =====================  =====================

Both rows are sign-off's ``--only slack,parasitics`` runs. The worst setup
path is now ``ing1_data[28]``, a line input of slice 1 whose hold the
allowance raised, at +2.8 ps. The allowance is uniform, while the gap is 11 to
13 ps on slice 0 and within 5.5 ps elsewhere, so the other slices' line inputs
carry hold they do not need. Not checked here: the flat timing and the station
skew of the second top, which the next sign-off runs.

Even slices only
----------------

In sign-off 09 (commit 831db63) the allowance on every line input cost setup:
``ing7_data[94]`` missed by 3.3 ps at SS, with a hold cell of 56 ps (SS) that
the repair had put on it, while the flow read 25.6 ps of setup there. The
gaps in the table above are under 2.6 ps on the odd slices, so the allowance
now applies to the even slices' line inputs alone
(``LINE_INPUT_HOLD_PORTS``, 1,032 of 2,064 inputs).

