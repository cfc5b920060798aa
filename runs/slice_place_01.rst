Slice placement 01: first full slice
====================================

The first synthesis of the full slice gave 16,462 cells and 3,741
registers with its 14 macros, well under the plan's 29,000. The outline
generator then hit its floor: the width is set by the bank row (167.2 um of
macros and twelve 7.9 um pin channels) and the height by the bank row stacked
over the two connection memories at the south-east corner.

=====================  ==========================
Figure                 Value
=====================  ==========================
Outline                262.7 x 129.3 um
Utilization            48.6%
Placed cells           20,910 (1,023 taps)
SLVT share             8.8%
WNS / TNS (SS)         0 / 0
Worst path             +4.6 ps, egress ECC stage
=====================  ==========================

The worst paths, from the placement report::

    u_egress/input_word[91] -> u_egress/egr_err    17 cells   +4.6 ps
    same start -> ecc_corrected                                +11.7 ps
    u_regs/g_counter[4] value[0] -> value[15]                  +22.6 ps

The ECC stage has far less margin than the 30 to 100 ps that the plan
expected with the egress pins near the line edge (they sit 3 to 55 um from it
here). It stays the path to watch after the clock tree.

A trial global route (not kept) used 21.6% of all tracks and 40.8% of the free
M6. The tightest spot was a bank macro's pin channel at 105% of its derated
capacity, with no physical overflow.

Decision: the utilization target of 56% can't be met with the connection
memories below the row. The check-bit macros are half as tall as the data
macros, so the connection memories go below the two check-bit macros at the
east end of the row, and the outline shrinks to the count (placement 02).
