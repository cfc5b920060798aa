Top IR drop
===========

What the analysis does with a slice
-----------------------------------

Whole top run 05 (record: whole sign-off runs on the top, second set) failed
``ir`` with 4.70% on VDD and 4.69% on VSS against the top's 2.5%, with the
worst node at each slice. Its current file shows where the current goes:
the analysis takes each slice as one instance and feeds its 95.17 mW into the
middle of each of the slice's nineteen M6 supply pins of the rail, about 7.2
mA a pin. The earlier record said one node at the slice's centre; the current
file shows nineteen, one on each pin, all on the slice's centre line.

From there each pin's current runs along the M6 pin (0.288 um wide, 0.38 ohm
a square, 1.3 ohm/um) to the nearest M7 strap of its rail, then up through
the via arrays to M8 and M9 and along them to the bumps. On run 05's grid:

* the M7 pairs ran every 10.83 um from the edge strips' centres, so the
  nearest strap of a rail stood 1.6 um (VDD, east slices; VSS, west) or
  2.3 um (VDD, west; VSS, east) from the centre line, and one via array took
  7.5 mA;
* the bump array was centred on the die, which put VDD's column on the east
  slices' centre line (421.19 um against 421.05) and VSS's on the west ones'
  (146.19 against 146.38), and the other rail's columns 25 um away.

So the drop was 21 mV where both were short and 33 mV where both were long.

Trial analyses
--------------

Each trial rebuilds the grid on the top's tapcell database with a variant of
the grid script, in the flow's tool, and writes a DEF; OpenROAD then reads it
and runs ``analyze_power_grid`` with the same source points as the sign-off
configuration (or the points of the trial's bumps, made the same way), each
slice at 95.17 mW and the top's own cells at nothing, and the same layer
resistances as the sign-off's drop analysis. On run 05's grid this gives 32.9
mV at slice 0, the figure of run 05 itself. The figures are the largest drop
over the eight slices' nodes, in mV, and the die's worst in percent.

=====  ==================================================  ==============  ==============
Trial  Grid                                                VDD             VSS
=====  ==================================================  ==============  ==============
e0r    run 05's grid, rebuilt                              32.9 (4.70%)    32.8 (4.68%)
e1     M7 pairs every 10.99 um, one centred on each        21.7 (3.10%)    21.6 (3.08%)
       column's centre line
e3     e1, source points every 1.5 um along each strap     21.7 (3.09%)    20.0 (2.86%)
       under the pad
e6     M7 pairs VSS first, a second pair east of each      20.1 (2.86%)    19.3 (2.75%)
       centre line
e2     e1, bump columns a quarter pitch from the centre    18.4 (2.63%)    18.3 (2.61%)
       lines
e4     e1, M8 and M9 straps 0.496 um wide, 0.04 apart      16.9 (2.42%)    17.3 (2.47%)
e5     e2 and e6                                           16.3 (2.33%)    15.8 (2.25%)
e7     e5, M8 and M9 straps 0.496 um wide, 0.12 apart      13.9 (1.98%)    not run
e9     the committed grid script and floorplan (as e5)     16.5 (2.35%)    15.9 (2.27%)
=====  ==================================================  ==============  ==============

Read from the trials:

* The M6 pin between the feed point and the strap gives about 10 mV: e1 takes
  the east slices' VDD from 21.7 to 11.5 mV by putting a strap 0.37 um from
  the centre line. A second strap of each rail 1.1 um away (e6) takes another
  1.6 to 2.3 mV.
* The distance from the rail's bumps gives the other 10 mV: with the columns
  a quarter pitch away for both rails (e2) the west and east slices draw
  alike, 17.1 to 18.4 mV.
* More source points under each pad (e3) changes nothing on VDD, so the
  pads' model is not what binds.
* Denser M8 and M9 straps (e4, e7) take another 2.4 to 4.8 mV, but put 40 to
  46% of each layer on one rail and 2.5 times the via arrays into the grid,
  and were not needed to meet the limit; they are the next step if a slice's
  current grows.

Kept
----

The floorplan generator now puts the M7 pairs at a whole step count (25
steps, 10.99 um) between the two slice columns' centre lines, VSS first,
with a pair just west of each centre line and a second pair just east of it
in both columns only, and the VDD bump columns a quarter pitch west of the
west slices' centre line, which puts every column of either rail 12.1 to 12.9
um from the centre line of the slices that it feeds. The specification's
Power section gives the reasons. Trial e9 runs exactly the committed scripts.

The top rebuilt on this grid
----------------------------

The new grid changes the M7 straps that the placer and the router see, so
the top was built again from its floorplan (flow run 15, slice unchanged).
Global route left no gcell edge short of physical tracks and the router left
no marker, but the flow's final report fell to WNS -18.40 ps (TNS -2,787 ps),
and ``--only slack,electrical`` to -17.3 ps at SS on 403 line inputs.

The worst line inputs carried two or three hold cells (HB1xp67 and BUFx2,
110 ps at SS) from the routed hold repair, which saw a hold miss of 40.6 ps
at FF, where sign-off sees only 6 ps with the cells taken away. The port
delays count from the register nearest the mean clock arrival, which the
constraints pick when they are read. The routed repair read them before it
extracted the wires, so it counted from another register than sign-off,
which reads them after the parasitics, and the two stood 11 ps apart.

The routed repair now reads the constraints after its extraction (flow run
16, from the route stage). Hold cells on the line inputs fell from 5,747
cells in the port-to-slice chains to 5,392 (run 14: 5,028), the flow's final
report gives WNS -8.99 ps (TNS -12.6 ps), and ``--only slack,electrical``
(on the committed top):

===============  =========================================================
Check            Result
===============  =========================================================
electrical       pass
setup func SS    -10.2 ps, ing2_valid to slice 2 (2 of 29,807 endpoints)
hold func FF     -3.9 ps, ing6_valid to slice 6 (1 endpoint)
hold shift FF    -3.9 ps, the same path
===============  =========================================================

What binds: ``ing_valid``, whose logic inside the slice takes 89 ps more
than the data pins' (library setup time -24 ps against +65 ps at SS), and
the slices' clock pins, which arrive 34 ps apart at SS (376 ps at slice 2
to 410 ps at slice 7, by an analysis of each corner alone like
sign-off's). Per slice, ``ing_valid`` at SS and FF:

=====  =========  ==========  ============  ===========
Slice  Clock pin  Setup (SS)  Clock pin     Hold (FF)
       (SS, ps)   (ps)        (FF, ps)      (ps)
=====  =========  ==========  ============  ===========
0      392.6      +2.8        202.7         +6.6
1      400.5      +10.4       207.7         +1.6
2      376.0      -11.8       189.9         +22.6
3      379.8      -6.4        190.7         +21.7
4      388.5      -0.8        197.5         +15.1
5      393.8      +5.4        195.5         +16.9
6      407.0      +13.9       213.6         -4.6
7      410.2      +4.7        208.7         +8.8
=====  =========  ==========  ============  ===========

Every slice but one has room on ``ing_valid`` for both checks, so the miss
is mostly where the tree puts each slice's clock pin, not the budget.

Slice clock pins balanced
-------------------------

A step after the tree (``flow/hxc_top/balance_slices.tcl``) brings each
slice's clock pin within 3 ps of the slices' median where a driver of
another size on its own leaf net, or one delay buffer after it, can (flow
run 17, by the tree step's estimates at SS):

=====  ============  ===========================  ============
Slice  Before (ps)   Change                       After (ps)
=====  ============  ===========================  ============
0      444.1         none                         441.9
1      449.1         none                         449.1
2      424.6         INVx8 made INVx3             437.0
3      426.4         BUFx12f added                443.6
4      433.4         INVx4 made INVx2             444.6
5      439.8         none                         440.7
6      453.2         INVx6 made INVx8             452.4
7      460.7         INVx4 made INVx8             456.2
=====  ============  ===========================  ============

The spread fell from 36 to 19 ps. Slice 2 stays 5 ps early, since the
fastest delay buffer would put it 15 ps late. With it, the flow's final
report gives WNS -0.89 ps, and ``--only slack,electrical``:

===============  ==============  ==============  =================================
Check            Run 16          Run 17          Worst path in run 17
===============  ==============  ==============  =================================
setup func SS    -10.2 ps (2)    -2.5 ps (25)    ing7_data[153] to slice 7
hold func FF     -3.9 ps (1)     -3.8 ps (1)     ing6_valid to slice 6
electrical       pass            pass
===============  ==============  ==============  =================================

The worst setup path now carries a BUFx2 and an HB2xp67 ahead of its port
buffer (79 ps at SS) and has 20 ps of hold slack at FF by sign-off's
analysis (31 ps by the flow's), so the hold repair put far more delay on it
than hold needs. The routed setup repair saw +0.2 ps there and, working to
a margin of 0, left it. A margin of 5 ps (run 18) changed 10 cells and left
the same path, since the repair takes no hold cell off.

Line inputs after the routed repair
-----------------------------------

A step after the routed repairs (``flow/hxc_top/line_inputs.tcl``) goes
over every line input. Where setup is short of its 5 ps margin it takes hold
cells off, the slowest first, while hold keeps its 6 ps margin, and where
either is still short it tries the port buffer in other sizes and threshold
voltages, keeping the one with the best worse margin. The first version
also took off the cell that drives the slice pin, which left an HB1xp67 on
that wire (146 ps, run 19, WNS -76 ps); the cell before the slice pin now
stays.

Run 20: 140 hold cells taken off and two port buffers made LVT
(``ing6_valid``, ``ing7_valid``). The flow's final report gives WNS 0 (worst
+5.3 ps), and ``--only slack,electrical``:

===============  ==============  ==============  =================================
Check            Run 18          Run 20          Worst path in run 20
===============  ==============  ==============  =================================
setup func SS    -2.5 ps (20)    -0.7 ps (2)     ing0_valid to slice 0
hold func FF     -3.8 ps (1)     -1.8 ps (1)     ing6_valid to slice 6
electrical       pass            pass
===============  ==============  ==============  =================================

``ing6_valid`` has no room for both checks by sign-off's analysis: with its
setup slack at SS and its hold miss at FF, a delay that mends hold at FF
costs about twice as much at SS. It needs slice 6's clock pin earlier, and
the balancing step has no stronger driver for it (slice 6 and 7 are the
latest pins). The flow's own analysis, with both corners in one session,
counts the port delays from one register for both corners, where sign-off
picks one in each corner alone; the two readings differ by about 2.6 ps on
these paths, both ways against sign-off.

Run 21 (the committed flow, built from its floorplan) also lets the port
buffer change where setup alone is short: eight port buffers changed, among
them ``ing0_valid`` to BUFx3 SLVT. The flow's final report gives WNS 0
(worst +5.5 ps), and ``--only slack,electrical``:

===============  ==============  ==============  =================================
Check            Run 20          Run 21          Worst path in run 21
===============  ==============  ==============  =================================
setup func SS    -0.7 ps (2)     +2.1 ps         met
hold func FF     -1.8 ps (1)     -1.75 ps (1)    ing6_valid to slice 6
hold shift FF    -1.8 ps (1)     -1.75 ps (1)    the same path
electrical       pass            pass
===============  ==============  ==============  =================================

Three attempts on the top's line-port slack are recorded here (the routed
repair's reference register, the slices' clock pins, the line-input step),
with -10.2 ps setup and -3.9 ps hold before them and -1.75 ps hold on one
endpoint after. ``ing6_valid`` stays open in the pending list. What would
close it: more hold margin on ``ing_valid`` inside the slice (its logic after
the pin), or a clock pin for slice 6 that arrives earlier at FF than the
tree gives it.

Station to slice port register skew on run 21 (``make port-skew``), against
20 ps: 45.5 to 60.6 ps at SS on every slice and up to 24.4 ps at FF on
slices 2 and 5; run 14 gave 42.1 and 29.2 ps, and the new grid's tree
before the balancing (sign-off 03) 65.3 and 31.0 ps. So the growth came with
the new grid's tree, and the balancing took a little of it back.
