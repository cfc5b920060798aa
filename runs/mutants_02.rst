Mutants 02: the release window of the line ports
=================================================

The runs below were made on commit 4600559 with the bench and interface
changes that this record describes.

The third draw of Mutants 01 left three survivors. Mutant 107 ties the first
stage of the core reset synchronizer to 1, so the core leaves reset one
``clk_core`` edge early. The interface gave no edge for the line ports after
core reset, and the bench allowed frame 0 to start anywhere from 256 to 280
cycles after ``rst_core_n`` rose, so no run could fail. A synchronizer may
take the release one edge late in silicon, so the interface now gives a
window, one edge wide, rather than an exact edge (Forssa-HXC interface,
Resets, Line ports after core reset).

The window
----------

Edges are counted from the first ``clk_core`` rising edge after
``rst_core_n`` rises. On the RTL the release takes two synchronizer edges,
seven edges of the hold counter, the centre and column stations and the
slice's input register, so core reset ends on edge 12. The memory clear
starts on edge 13 and ends on edge 269, ``ing_ready`` is loaded on edge 270,
and the first word transfers on edge 271. Frame 0 starts 256 edges after the
end of core reset, on edge 268, so the first ``ing_sof`` is loaded on edge 267
and the first ``egr_sof`` on edge 278. The bench measured these edges in all
48 releases of the eleven runs (one at the start of each run and 37 more in
core_reset). Every release gave a first transfer on edge 271 and frame 0 on
edge 268.

=============================================  =======  ==========
Event                                          Nominal  Window
=============================================  =======  ==========
First ingress transfer, ``ing_valid`` high     271      271 to 272
T0 of frame 0 (``ing_sof`` one edge before,    268      268 to 269
``egr_sof`` ten edges after)
=============================================  =======  ==========

What was added
--------------

``release_core_reset`` raises ``ing_valid`` at every slice together with
``rst_core_n``, and the bench keeps it high until the last edge of the window.
Where no traffic is due the word is a cell for egress 8 or above, which the
slice drops and counts in DROP_EGRESS, and the bench's model expects that
count. On every edge of the window the new ``check_release`` fails a transfer
before edge 271, and on edge 272 it fails unless every slice takes a word.
The frame 0 check now takes the window of edges 268 and 269 instead of the old
bound, and the existing ``egr_sof`` check follows from it. After the
one-cycle reset in core_reset the reset reaches ``ing_ready`` only on the
second edge after ``rst_core_n`` rises, so the bench counts a slice's words
from the first edge on which its ``ing_ready`` is low. The figures of the
eleven runs did not change.

Bad input
---------

``tests/cases/reset_sync_early.patch`` ties the first synchronizer stage to 1,
as mutant 107 does. Applied to a copy of the project outside ``rtl/``,
``signoff run signoff/hxc_top.toml --only design,bench`` failed all eleven
runs, each on the new checks::

    ERROR [310] workload: frame 0 starts on edge 267 after rst_core_n rose, outside edges 268 to 269
    ERROR [313] workload: ingress transfer (ing_ready=ff) on edge 270 after rst_core_n rose, before edges 271 to 272
    BENCH FAIL: 2 errors

The late side was tried in scratch builds of the bench. One extra
synchronizer stage (the release one edge late) passed workload and
core_reset with the first transfer on edge 272. Two extra stages failed both::

    ERROR [313] workload: frame 0 starts on edge 270 after rst_core_n rose, outside edges 268 to 269
    ERROR [315] workload: ing_ready=00 with ing_valid high on edge 272 after rst_core_n rose, the last of the window
    BENCH FAIL: 2 errors

Mutant counts
-------------

``signoff run signoff/hxc_top.toml --only mutants -j 4`` took 850 s.
It drew the same 50 mutants as the third draw of Mutants 01, and only 107
changed its verdict.

=====================  ===========  ===============  ===========
Draw                   Bar          Mutants 01,      This run
                                    third draw
=====================  ===========  ===============  ===========
General (30)           26 caught    30 caught        30 caught
Control logic (20)     14 caught    17 caught        18 caught
=====================  ===========  ===============  ===========

Mutant 107 is now caught. The run that the command names for it,
test=unmapped, failed on both new checks, with the same lines as the bad
input above.

Survivors
---------

Neither survivor changes a value that the interface fixes and that a port or
an AHB read can show, so no check was added for them and both stay listed as
misses of the bench.

===  =========================================  ===================================================
No   Mutant                                     Why no port or register shows it
===  =========================================  ===================================================
102  ``hxc_ring_manager.sv:209``: slice 4's     ``order_write[e]`` keeps its old value through
     ``order_write`` loses its reset            reset. It is read only to place the order bit of a
                                                cell written into ring e. Every ring leaves reset
                                                empty, with size 0 and both halves full, so no cell
                                                can be written into it and no read can clear full.
                                                Only a RING_CFG write that applies a new base and
                                                size clears full, and it loads ``order_write[e]``
                                                on the same edge. The old value is never used.
104  ``hxc_ingress.sv:109``: slice 4's          ``write_cell`` is loaded from the port register also
     ``write_cell`` loses its reset             in reset. The port register is cleared on the first
                                                edge of the slice's reset, so ``write_cell`` is high
                                                for one cycle only, after a cell taken on the edge
                                                on which the slice enters reset. The next edge
                                                writes zeros into row 0 of sub-bank 2 and sets order
                                                bit 0, while the arrival notice, DROP_FULL and
                                                ECC_INJECT are held in reset. Cell rows and order
                                                bits have no reset value in the interface, and a
                                                ring reads a row and an order bit only after writing
                                                them. In the first cycle after reset
                                                ``write_cell`` is low, as in the RTL.
===  =========================================  ===================================================

Not run
-------

The gate-level runs of the bench and coverage were not run with the new
checks. The bad input is not yet listed as a fault of the top's sign-off
configuration, so the sign-off command does not apply it by itself.
