Top clock 01: a clock distribution designed from the floorplan
==============================================================

Sign-off 06 left the top's ``clk_core`` tree to the tree builder, with each
slice's clock pin as a macro sink and a balancing step after it. Its stations
stood up to 67.0 ps (SS) and 41.3 ps (FF) away from the slice port registers
that they talk to, against 20 ps, and flat timing missed setup at SS by 11.9
ps on 242 egress data outputs. The tree was replaced by the design in the
specification (Clocks, Top tree and Branches and their balance): a trunk from
the port to a leaf driver per slice with a pin driver beside each slice's
clock pin, a station branch under each leaf, a spine branch at the centre,
delay lines and trims balanced after the tree, and the same cells sized again
on the routed wires. The review of that design, before it was built, is in
the design review (Top clock review).

Builds
------

Each build below ran the top flow from its sources to the final stage, then
``make port-skew`` and ``make flat-timing`` on it. A to D used sign-off 06's
slice (commit 443a81e); E to I used the slice of line outputs 01 with the
RTL change (commit e506eaa), which makes the slice's port registers spread
over 15.6 ps at SS and 18.9 ps at FF by themselves (11.2 and 10.4 before).
Each change was read from the previous build's worst pairs and group means.

=====  ==========================================  ==============  ==============  ==========================
Build  Change                                      Skew SS (ps),   Skew FF (ps),   Flat, SS setup / FF hold
                                                   slices over     slices over     (ps), both modes
=====  ==========================================  ==============  ==============  ==========================
06     sign-off 06 (tree builder)                  67.0, 8         41.3, 4         -11.9 / +4.8
A      trunk, leaves, branches; balance after the  25.7, 3         14.8, 0         +5.1 / +4.7
       tree at SS only
C      A, and the last cell of each chain sized    21.2, 2         17.8, 0         +4.7 / +5.4
       again on the routed wires
D      C, every cell of each chain sized again     22.7, 1         15.8, 0         +5.1 / +5.8 (func)
E      new slice; a trim on every group; leaves    16.7, 0         25.3, 4         +1.7 / +3.9
       matched by port register arrival
F      E, a driver beside each slice pin; routed   31.6, 7         19.4, 0         +2.7 / +5.3
       sizing held to SS and FF alike
G      F, FF held to within 8 ps before SS gives   21.4, 1         21.1, 2         +7.1 / +4.6
       way (kept)
H      F, routed sizing at SS alone                16.9, 0         25.3, 3         not run
I      G, leaf nets at signal width                22.7, 2         23.1, 3         not run
J      G, delay lines and trims of SLVT buffers    19.4, 0         17.9, 0         -14.0 (398 line
                                                                               inputs) / not run
K      J, each line input's port buffer fixed on   20.2, 1         18.3, 0         +4.6 / +5.9 (func)
       its slice pin's row, its nets free for
       hold cells
=====  ==========================================  ==============  ==============  ==========================

The causes, in the order that the builds found them:

* The balance after the tree reads estimated clock wires, and the tool
  estimates a clock trunk by its routing layers without the double width.
  An outer slice's 124 um leaf wire came out about 20 ps faster once routed
  than estimated, so the inner leaves' trims, chosen on the estimate, left
  the inner slices 20 ps late (C). Sizing the chains again on the extracted
  wires mends most of it (C, D).
* A group that the balance after the tree left without a trim had no cell to
  size once routed (D, slice 4's data station 19 ps early). Every group now
  gets a trim (E).
* An outer slice's pin sat at the end of 130 um of leaf wire with 85 to 90
  ps of slew at SS. The slice's tree grows with the pin's slew, and a wire's
  delay does not fall from SS to FF as a buffer's does, so the outer slices'
  stations came 15 ps early at FF (E). A driver beside each pin keeps every
  pin's slew at 15 to 17 ps (F).
* A station branch of RVT and LVT buffers falls to about 0.50 of its SS
  delay at FF, the slice's tree to 0.565. Balanced at SS alone, FF misses on
  the outer slices (E, H); held to both corners alike, SS misses on all of
  them (F); G holds FF to within 8 ps of its target before it gives up SS,
  and misses by 1.4 ps at most. Built of SLVT buffers, which fall to about
  0.65, the delay lines and trims bring every station within the bound at
  both corners (J), but flat timing then misses setup at SS by 14.0 ps on
  398 line inputs. Their port delay counts from the register nearest the
  chip's mean clock arrival, which moved later with the SLVT lines, against
  an ingress port register that its slice clocks through a gate early in its
  tree (510 ps against 586 ps on ``ing7_data[125]``), and the top's share of
  the path holds a hold cell and a ``BUFx2`` that repair put on the 15 um to
  the slice pin. Fixing each line input's port buffer beside its slice pin,
  as the line outputs' are, with its nets left free for hold cells and the
  buffer freed to move where the routed repair resizes it, brings flat
  timing back (+4.6 ps at SS) and leaves one case 0.2 ps over (K). G is
  the build signed off (sign-off 07), since it was started before J and K
  were measured; K is the next change to take.

Build G, per slice
------------------

Slice pin arrivals are from the routed top alone with its parasitics and
the slice's views, one corner a session, without derating. Port register
means and group offsets are from ``make port-skew`` (flat, the mean of the
early and late arrival); a group's offset is its registers' mean less the
slice's port registers' mean. The plan is 305 ps at SS and 198 ps at FF to
every slice pin, and every pin is within 10% of it.

=====  ============  ==========  ================  ================  =============  =============
Slice  Pin SS / FF   Port regs   Group offsets SS  Group offsets FF  Worst pair SS  Worst pair FF
       (ps)          SS / FF     (ps)              (ps)              (ps)           (ps)
=====  ============  ==========  ================  ================  =============  =============
0      323.1 / 210.6 538.7/331.5 +4.0 to +8.9      -7.5 to -2.2      -16.4          +13.6
1      322.3 / 210.3 537.8/331.2 -0.8 to +7.5      -16.2 to -5.2     +11.0          +21.1
2      322.3 / 204.0 538.0/325.2 +3.0 to +5.7      -2.1 to +1.0      +12.1          +11.4
3      321.4 / 203.9 537.2/325.1 +2.7 to +9.0      -4.2 to +1.8      +16.5          +12.3
4      322.2 / 203.8 537.9/325.1 +1.6 to +9.6      -4.7 to +3.9      +15.0          +13.4
5      321.9 / 203.2 537.7/324.6 +3.3 to +8.9      -6.0 to +3.7      -17.1          +10.6
6      322.6 / 210.5 538.3/331.4 +3.8 to +10.6     -9.2 to -3.4      +17.0          +18.2
7      325.0 / 211.5 540.7/332.5 +6.8 to +14.7     -17.2 to -9.7     +21.4          +20.2
=====  ============  ==========  ================  ================  =============  =============

Sign-off 06's slice pins stood 394.6 to 416.8 ps (SS) and 226.6 to 248.9 ps
(FF) down the tree by the same measure, 22 ps apart at SS. Build G's stand
within 3.6 ps at SS and 8.3 ps at FF, about 85 ps earlier at SS.

The top's own flow reported +3.5 ps setup and +5.0 ps hold after the routed
repair of build G. The sign-off's slack group, on the top of build G with
the trunk's net names fixed (sign-off 07), gave +10.9 ps setup at SS and
-0.9 ps hold at FF on seven line inputs of slice 7, against +3.8 and +3.6 ps
in sign-off 06. Its placed cells, by ``make cell-origins``: 101,348, of
them 11,962 hold cells and 43,061 setup and slew repair cells (101,143,
12,988 and 41,991 in sign-off 06).

What stays open
---------------

``make port-skew`` misses on three of sixteen slice and corner cases in
build G, by 1.4 ps at most (21.4 ps at SS on slice 7, 21.1 ps at FF on slice
1, 20.2 ps at FF on slice 7). What limits it is the branches' SS to FF ratio
against the slice's, with the slice's own port registers spread over 15.6
ps (SS) and 18.9 ps (FF) since line outputs 01. SLVT delay lines meet it
(J) and break flat timing on the line inputs; with the line input buffers
fixed beside their pins, flat timing meets again and one case stays 0.2 ps
over (K: 20.2 ps at SS on slice 6). K changes three things against G:
``CLOCK_TRIM_CELLS`` lists the SLVT buffers ``BUFx2`` to ``BUFx8``,
``port_buffers.tcl`` places the line input buffers as it places the
outputs' without keeping their nets, and ``line_inputs.tcl`` makes a port
buffer movable before it resizes it. It is not in the repository yet and
was not signed off.

Not run on these builds: the whole sign-off, and flat timing of H and I.
