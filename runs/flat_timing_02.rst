Flat timing 02: the line outputs at SS, two attempts
====================================================

Flat timing (``make flat-timing``) times the top's final netlist with the
routed slice's netlist and parasitics under each of the eight instances, at
the sign-off limits. On the levels of commit 1f47774 (the build that
sign-off 05 judged), it misses setup at SS in the functional mode on 124 line
outputs, by up to 27.4 ps, and hold at FF on one line input, by 0.5 ps. The
top's own sign-off, on the slice's timing views, meets both.

=====================  ===============================  ============================
Corner and mode        Setup WNS (ps), failing ends     Hold WNS (ps), failing ends
=====================  ===============================  ============================
SS func                -27.4, 124                       +8.7
SS shift               met                              +8.7
FF func                met                              -0.5, 1 (``ing1_data[249]``)
FF shift               met                              -0.5, 1
=====================  ===============================  ============================

Cause
-----

The line ports' delays count from the register nearest the mean clock
arrival. Flat, that mean is taken over every register of the chip, most of
them inside the slices, and at SS the register picked is a slice register
(``g_slice[3].u_slice/u_read_engine/written[1][151]``, 601.6 ps down the
tree). At the top alone it is one of the top's own registers
(``u_calendar_arbiter/check_slot[2]``, 616.9 ps). The same output,
``egr6_data[213]``, on the same build:

====================================  ==============  ==========
Figure                                Top on views    Flat
====================================  ==============  ==========
Reference clock arrival (ps)          616.9           601.6
Clock reconvergence credit (ps)       42.2            24.7
Slack (ps)                            +4.4            -27.4
====================================  ==============  ==========

Flat timing thus takes 15 ps off the reference and 17 ps off the credit,
since a slice register shares less of the tree with the launching slice's
registers than the top's clock pin does in the view. The path spends 166 ps
at the top between the slice pin and the port, in seven cells on a wire of
15 um (flat, at SS):

.. code-block:: text

   0.7   17.9   32.0  908.0 ^ load_slew61909/Y (HB1xp67_ASAP7_75t_SL)
   0.5   10.4   27.1  935.1 ^ load_slew61705/Y (BUFx2_ASAP7_75t_R)
   0.5   14.7   21.6  956.7 ^ load_slew61059/Y (HB1xp67_ASAP7_75t_L)
   0.7   15.0   19.8  976.5 ^ rebuffer60884/Y (HB1xp67_ASAP7_75t_SL)
   0.6   14.0   19.4  995.9 ^ wire60695/Y (HB1xp67_ASAP7_75t_SL)
   3.7   23.5   24.2 1020.1 ^ load_slew33352/Y (BUFx2_ASAP7_75t_SL)
   4.7   13.9   20.8 1040.9 ^ output3962/Y (BUFx6f_ASAP7_75t_SL)
                      -27.4   slack (VIOLATED)

Four of them are delay cells (``HB*xp67``), which the flow's list of barred
cells names (``*xp*_ASAP7*``). The routed repair (``route_eco.tcl``) runs in
the detailed-route step, which sets no barred cells, so its repair used them
as buffers: 1,493 in the top and, since the slice runs the same repair, 237
in the slice. The top on the slice's views meets on these outputs (+4.4 ps
setup at SS, +111.8 ps hold at FF on ``egr6_data[213]``), so nothing took
them out again.

Attempts
--------

Two changes were built from sources through the final stage of both levels
and timed flat, each on its own copy of the tree. Neither was kept.

==========================================  ================  ==================  ===================================
Change on 1f47774                           Flat SS setup     Top sign-off slack  Other result
==========================================  ================  ==================  ===================================
none (sign-off 05)                          -27.4 ps, 124     +1.8 / +0.8 ps      electrical passes
A: ``set_dont_use $DONT_USE_CELLS`` at the  -14.8 ps, 4       not run             the top's flow misses setup by 14.1
start of the routed repair                                                        ps on ``egr7_sof``, which the
                                                                                  routed repair could not mend
B: A, and the slice's line outputs taken    -9.3 ps, 32       +6.6 / +3.0 ps      the top's electrical group fails:
30 ps earlier (``-max 390``)                                                      36 pins over the slew limit at SS
                                                                                  (0.345 ns)
==========================================  ================  ==================  ===================================

Attempt A took every delay cell off the line outputs, leaving the four
``egr*_sof`` outputs. Their slice path ends in an ``INVx1`` and a ``BUFx3``
that drive 22 fF through the slice (slice clock-to-output 448 to 512 ps at
SS in the timing view, against about 400 for the data bits), and the top
had no room left. Attempt B asked the slice for those 30 ps. The flat miss
fell to 9.3 ps on the egress data of slices 1 and 5, where the top still
puts three ``BUFx2`` between the slice pin and the port buffer: the 15 um
edge strip beside the line edge is full, so the placer sets them 13 um away
from the pin's row. FF hold met in both modes (+5.9 ps). But with the delay
cells barred, the routed hold repair slowed the fabric hops by downsizing
station inverters (``_043782_`` became an ``INVx1`` driving the 130 um hop of
``fab_repeater_7_fab_egr_data_110``), and 36 repeater inputs of slice 7's
egress bus broke the slew limit.

Together with the tree built without regard to timing (flow run 14, in Top
route 02), these are the three recorded attempts on flat timing. What limits
it is the 32 ps that flat timing takes from these outputs against the top
on the slice's views (an earlier reference and less shared clock path),
against outputs whose top part is a port buffer and whatever the crowded
edge strip adds. A top tree that clocks its own registers with the
slices' (the station skew of ``port-skew``) would close that gap at its
cause.

What was not run
----------------

Attempts A and B were not judged by a whole sign-off run, and their flat
timing was run in the functional mode only (B at SS and FF). The station
skew was not measured on them.
