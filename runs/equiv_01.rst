Equivalence 01: routed slice and placed top against the RTL
============================================================

These runs read the routed slice of commit 4e46543 and the placed top of commit 388c7ff (later runs on the rebuilt levels are in ``runs/top_route_01.rst``).

The equivalence checker proved the routed slice netlist, and the top's
netlists after placement and after the clock tree, equal to the RTL. Each
proof took under 35 seconds on two threads. The run goes through the make
targets ``equiv-slice`` and ``equiv-top`` of ``tools/equiv.mk``, which work
in ``build/equiv/<level>/`` under its real path.

The reference is written from the RTL files of ``designs/<level>.json``. The
SRAMs (``fakeram_256x128``, ``fakeram7_256x32``), the clock gate cells
(``ICGx1_ASAP7_75t_L``) and, at the top, the eight ``hxc_slice`` macros are
compared at their pins. Synthesis is run a second time for the hints, with
the flow's own script and settings, and gave the same netlist as the flow,
byte for byte, at both levels. Every clock of the design description is
listed: ``clk_core`` for the slice, ``clk_core`` and ``clk_ahb`` for the top.

Netlists
--------

=========  ==============================================  =========  =========
Level      Netlist                                         Instances  Registers
=========  ==============================================  =========  =========
hxc_slice  ``build/hxc_slice/results/6_final.v`` (12:32)   23,317     3,752
hxc_top    ``3_place.odb`` of 14:06, chains stitched       54,790     12,485
hxc_top    ``4_cts.odb`` of 14:16, after the clock tree    62,154     12,485
=========  ==============================================  =========  =========

The top's databases were copied to ``build/equiv/snapshots/`` before the
check, because the top's flow was running at the time. A netlist is written
from a database with the 16,798 tap cells left out, since they have no
Liberty view and no logic. Instances count every cell and macro of the
netlist. Registers count each design's state bits as the checker read them.

Held and removed ports
----------------------

=============  ==========================  ===================================================
Port           Treatment                   Reason
=============  ==========================  ===================================================
``scan_en``    held at 0                   The layout wires it to the SE pin of every scan flop
                                           that replaced a plain flop. At 0 each scan flop
                                           acts as the RTL's flop.
``scan_out``   removed from the reference  Tied low in the RTL and driven by the chains in the
               and from a netlist copy     layout.
``scan_in``    free                        Read only by SI pins, which ``scan_en`` at 0 shuts
                                           out. At the top, 64 of its bits also feed the
                                           slices' ``scan_in`` pins, compared as macro pins.
``test_mode``  free                        In the RTL it drives the SE pin of each clock gate
                                           (``hxc_clock_gate``) and, at the top, the bypass in
                                           ``hxc_reset_sync``. The layout changes neither, and
                                           both levels proved with it free, so holding it at 0
                                           would only narrow the claim.
=============  ==========================  ===================================================

Results
-------

=========  ==========  ===============  ==========  ============  =========  ===========
Level      Netlist     Outputs          Macro pins  Check time    Total      Result
=========  ==========  ===============  ==========  ============  =========  ===========
hxc_slice  routed      611              1,370       12 to 16 s    36 s       equivalent
hxc_top    placed      2,130            4,944       33 s          68 s       equivalent
hxc_top    clock tree  2,130            4,944       26 to 28 s    33 s       equivalent
=========  ==========  ===============  ==========  ============  =========  ===========

The total includes the second synthesis (about 18 s for the slice and 35 s
for the top), which make skips while its inputs are unchanged. Peak memory was
0.6 GB for the slice and 1.0 GB for the top. The wall budget is 600 s for
each level.

The proof is one-way (every power-up of the netlist acts as one of the RTL)
with registers matched by behaviour, not one to one. A trial that paired the
slice's registers one to one gave no answer after 3 minutes 44 seconds,
because some registers of the reference are memory words under names that
the reference writer made up. At the top, the check of pulses on clocks and
resets is off, as it must be with two clocks, so glitches and clock-domain
crossings are left to the sign-off crossing check.

The top's reference holds one kind of unknown value: the default arm of 73
update multiplexers (the cell scheduler's occupancy counters among them),
which the register's enable keeps from being used. The netlist had to agree
whatever that arm holds, and it did.

Mutation check
--------------

In a copy of the routed slice netlist, the gate ``_24444_``, an
``AND2x2_ASAP7_75t_R`` whose only register load is
``u_egress/egr_data[32]``, was changed to ``OR2x2_ASAP7_75t_R``::

   make -f tools/equiv.mk equiv-slice \
     EQUIV_SLICE_NETLIST=build/equiv/mutants/hxc_slice_24444_or2.v

The target ended with exit status 2 from make. Its last lines were::

   equiv: hxc_slice: checking, budget 600 s, log in /var/cache/hxc/build/equiv/hxc_slice/check.out
   equiv: hxc_slice: not equivalent in 54 s (exit 1)

The checker named output ``egr_data[32]`` as the first difference. A missing
netlist also fails the target, with ``equiv: hxc_top: no netlist``.

Not checked
-----------

* The shift mode (``scan_en`` at 1), so the chains themselves are left to the
  scan shift simulation.
* The top's routed netlist, since the top does not route yet. Run
  ``equiv-top`` again once ``build/hxc_top/results/6_final.v`` exists.
* By default each target takes the newest of the level's ``6_final.v`` and
  stage databases by file time. A later stage left from an earlier run is
  passed over once an earlier stage is rerun, but a flow that stops before
  its first database leaves the old one newest, so read the netlist name
  that the target prints.
