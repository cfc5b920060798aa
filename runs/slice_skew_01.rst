Slice skew 01: the slice's tree built to a skew bound
=====================================================

In sign-off 05 the slice's own fabric port registers spread over 20.2 ps at
SS (``make port-skew``, slice alone), against the specification's 20 ps
(Floorplan, clock skew from station to slice port). This run reads the cause
and builds the slice once more with its tree bound to 15 ps of skew, then the
top on the new slice's views, and measures both levels.

Cause
-----

Read on the slice of sign-off 05 at SS, with its extracted parasitics and
propagated clocks (``report_checks -format full_clock_expanded`` through one
register of each group). The 680 port registers fall in two groups, each
behind a clock gate of its own:

=========================================  ==========  ===============================
Registers                                  Arrival     Clock path
                                           (ps, mean)
=========================================  ==========  ===============================
egress input word (289, ``u_egress``)      217 to 225  root, leaf 0, ``u_input_gate``,
                                                       two buffers
read data out (289, ``u_read_engine``)     228 to 238  root, leaf 1, ``u_data_gate``,
                                                       two buffers, the last a BUFx10
                                                       with 29 loads (76.6 ps)
=========================================  ==========  ===============================

The slice built its tree without a skew bound. The tree builder then spends
skew on the data paths where that pays, as the tool notes say, and it did so
across the port registers too: the read data registers, which launch to the
port, came 12 ps after the egress input registers, which capture from it.
The top's tree is already built to 15 ps for the same reason.

Change
------

``CTS_MAX_SKEW = 15`` in ``flow/hxc_slice/Makefile``: the slice's tree is
built to 15 ps of skew without regard to the data paths, and routing keeps
the other 5 ps of the budget. Nothing else changed. Both levels were built
from their sources on commit 87a92e5 with that line added, in a checkout of
their own, 8 threads (slice 3 min, top 8 min).

Results
-------

=======================================  ====================  ====================
Figure                                   Sign-off 05           This run
=======================================  ====================  ====================
Slice port register spread, SS / FF      20.2 / 9.3 ps         11.2 / 10.4 ps, met
Slice port register arrival, SS          217.4 to 237.6 ps     235.0 to 246.2 ps
Slice sign-off setup / hold, timing      +27.0 / +10.7 ps      +18.9 / +11.8 ps
and electrical groups only
Top sign-off setup / hold, slack and     +1.8 / +0.8 ps        +3.8 / +3.6 ps
electrical groups only
Top flow's final slack                   +3.7 ps               +3.4 ps
Flat setup SS func, failing ends         -27.4 ps, 124         -11.9 ps, 242
Flat hold FF func                        -0.5 ps               +4.8 ps
Station skew, worst slice SS / FF        50.6 / 35.9 ps        67.0 / 41.3 ps
=======================================  ====================  ====================

The slice's port register spread is met at both corners, and the slice still
meets sign-off's setup and hold at every corner. Flat hold now meets, and
flat setup misses by less, on egress line outputs (``egr2_data[133]`` and
others) rather than the line outputs of before.

The station skew grew. Each slice's port registers now spread over 11 ps,
but the top's balance of the slices' clock pins (``balance_slices.tcl``)
left the pins 474.2 to 500.3 ps apart at SS (8 ps apart on the old slice):
slice 5's pin is 9.5 ps before the median, and no delay cell is short enough
to bring it nearer, while slices 0 and 6 are 13 to 17 ps after it and no
stronger driver makes them earlier. The stations of one slice still spread
over 25 to 54 ps among themselves, which is the cause that
``signoff/pending`` names for the top's skew.

The change is kept: it meets the slice's own bound at its cause, and flat
timing moved nearer. The top's skew and flat timing stay open.
