Floorplan and scan check
========================

``make check-floorplan`` holds each placed level and the flow's settings to
the floorplan and scan targets. On slice placement 02 and top placement 02 it
passes every item (see those records).

It was run once on a bad input to see it fail: the slice's floorplan DEF
(before placement and stitching), with the routing limit given as M7. It
failed the four items that the input breaks, and exited 1::

    FAIL  check-floorplan/hxc_slice/utilization: 45.3% (cells 19 um2, macros 13343 um2, outline 262.7 x 112.3 um), target 56%
    FAIL  check-floorplan/hxc_slice/routing-layers: signals up to M7, limit M6
    FAIL  check-floorplan/hxc_slice/chains: 0 of 8 chains traced from scan_in to scan_out
    FAIL  check-floorplan/hxc_slice/chain-length: flops per chain 0 to 0, limit 1000
    check_floorplan: 4 failed, 0 open

Its first version, on slice placement 01, also found only 5 of 8 chains,
because a chain's last flop reached ``scan_out`` through a buffer that the
tracer did not follow while the flop's output also fed logic. The tracer now
follows buffers and inverters breadth first from every net.

The check reads only placed instances, so on an unplaced netlist its cover
and keep-out items pass for want of cells. It runs in CI only on placed
databases.

Layout checks of the placement report
-------------------------------------

The placement report of each level ends with ``flow/common/check_layout.tcl``,
which stops the flow on an illegal placement (macros included), a supply pin
on no net, or a supply net in pieces. It passes on both placed levels. Run on
the placed slice with one cell's VDD pin disconnected, it stopped::

    check: placement legal
    check: _17749_/VDD is on no supply net
    Error: bad_layout.tcl, 6 1 supply pins are on no net

Unconstrained endpoints and constraints that match nothing are left to the
sign-off command's early run on each placed level, which CI runs after the
flow.

Route check
-----------

``make check-route`` fails a routed level on any router marker or a negative
final setup slack that ``signoff/pending`` does not list under its own keys
(``check-route/LEVEL/routing``, ``check-route/LEVEL/slack``). It passes on the
routed slice (0 markers, WNS 0, worst setup slack +23 ps at the slow corner in
the flow's final report). Given the two markers of the first routed slice and
a final report with a WNS of -3.5 ps, it failed both items and exited 1::

    FAIL  check-route/hxc_slice/routing: 2 router markers in 5_route_drc.rpt
    FAIL  check-route/hxc_slice/slack: WNS -3.50 ps, worst setup slack -3.50 ps at the slow corner
    check_route: 2 failed

Top floorplan items
-------------------

The top's check used to run with ``--utilization 0 --tolerance 100``, which
cannot fail, and it took its channel, spine and strip figures from the
floorplan generator's own plan in the build folder, so it held the layout
only to itself. It now takes every figure from options that the Makefile
fills (``TOP_FLOORPLAN_TARGETS``), and it derives the expected orientation
and pin sides of each slice from where the slice is placed. The same options
serve ``check-floorplan`` on the placed DEF and ``check-floorplan-final`` on
the routed one.

=================  ===========================================  ==============
Item               Judged                                       Figure
=================  ===========================================  ==============
slices             one ``hxc_slice`` instance for each index    8
slice-orientation  east column mirrored about Y, lower half     from position
                   about X (N, FN, FS and S in DEF terms)
channel-column     gap between the columns in each of the four  at most 12 um
                   rows
channel-rows       gaps between the outer and inner rows, both  at most 12 um
                   halves and both columns
spine              gap between the inner rows, in each column   120 +- 0.32 um
edge-strips        every slice to the die edges it faces        15 +- 0.32 um
slice-pin-sides    line pins of each slice face its die edge,   slice LEF and
                   all other signal pins face the spine         orientation
line-ports         each ``ingK_*`` and ``egrK_*`` port on the   from position
                   die edge beside slice K, within its height
spine-ports        AHB, clock, reset, test and scan ports on    from position
                   the west die edge within the spine
routing-layers     the flow's top routing layer                 M7
routed-layers      layers of the routed signal nets (routed     M1 to M7
                   DEF only)
chains             chains traced from ``scan_in`` to            16, at most
                   ``scan_out``, cover and ends, as before      1,000 flops
=================  ===========================================  ==============

The spine and strips may differ from their figures by 0.32 um: the
floorplan puts the slices on the row grid (0.27 um), and placement moves
them by up to one M4 pitch (0.048 um) to put their pins on track. The
channels have only their upper limit, and a gap of zero or less fails.

The check prints a ``skip`` line for each item that it does not judge at the
top, with the reason. Utilization has no target at the top, since the
outline follows from the slices, channels, spine and strips. The third of M6
kept for the top's trunks lies inside the slice and is judged on the slice,
as are its macro row, pin channels and connection memories. The layer and
repeaters of each fabric bus over a slice are not measured by this check.
On the placed DEF, ``routed-layers`` is skipped as well.

Run on the rebuilt levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The levels were rebuilt from commit 4600559 with uncommitted changes to the
slice's pins and abstract and to the top's repeaters, and the top was
rebuilt twice more while these runs were made. Each DEF is named by the
first 16 digits of its SHA-256 sum.

==================  ====================  =========================
DEF                 Sum                   Result
==================  ====================  =========================
slice 3_place       ``e1469b200b7d2811``  every item passes
slice 6_final       ``a841a2dbd04413b9``  every item passes
top 3_place         ``e45e81a91697276a``  every item passes
top 6_final         ``92da692c3059bfec``  every item passes
top 3_place         ``57a30245021b26f4``  every item passes
(make target)
top 6_final         ``ed843978b8b9ad12``  every item passes
(make target)
==================  ====================  =========================

The top's lines on the routed DEF ``92da692c3059bfec``::

    pass  check-floorplan/hxc_top/routed-layers: 102821 routed signal nets on M1, M2, M3, M4, M5, M6, M7, none above M7
    pass  check-floorplan/hxc_top/slices: 8 of 8 hxc_slice instances, indices [0, 1, 2, 3, 4, 5, 6, 7]
    pass  check-floorplan/hxc_top/slice-orientation: 8 slices judged, 0 N, 1 FN, 2 N, 3 FN, 4 FS, 5 S, 6 FS, 7 S
    pass  check-floorplan/hxc_top/channel-column: 11.964, 11.964, 11.964, 11.964 um in the four rows, limit 12 um
    pass  check-floorplan/hxc_top/channel-rows: west lower 11.856, west upper 11.904, east lower 11.856, east upper 11.904 um, limit 12 um
    pass  check-floorplan/hxc_top/spine: west 119.880, east 119.880 um tall, target 120 +- 0.32 um
    pass  check-floorplan/hxc_top/edge-strips: west 15.024, east 14.970, south 15.144, north 15.096 um, target 15 +- 0.32 um
    pass  check-floorplan/hxc_top/slice-pin-sides: 4160 line pins and 5736 fabric, clock, reset and scan pins of 8 slices (1237 signal pins in the hxc_slice LEF), 0 off their side []
    pass  check-floorplan/hxc_top/line-ports: 4160 line ports on the west or east die edge beside their slice, 0 elsewhere []
    pass  check-floorplan/hxc_top/spine-ports: 272 ports (ahb, clk, rst, scan, test) on the west die edge between 251.640 and 371.520 um, 0 elsewhere []
    skip  check-floorplan/hxc_top/utilization: not judged, the top has no utilization target, its outline follows from the slices, channels, spine and edge strips

The last row of the table is ``make -o flow check-floorplan``, so that the
layout was not rebuilt, with the levels' routing settings read from their
``config.mk`` (M6 and M7, and the slice's M6 reservation) in place of their
``print-`` targets, which would have written to the build folders during a
rebuild. ``make check-floorplan-final`` ran the same way on the last
routed DEFs (the slice's ``a841a2dbd04413b9`` and the top's
``ed843978b8b9ad12``). The other rows ran the check's Python commands as the
Makefile gives them.

Bad inputs
~~~~~~~~~~

``tests/faults/floorplan_faults.py`` writes one bad copy of the placed top
for each fault, a slice LEF with two pins moved, and a routed top with one
wire lifted to M8. It then runs the check's command on each, with the same
options, and passes only when the check exits 1 with the expected items
failed::

    python3 tests/faults/floorplan_faults.py --def build/hxc_top/results/3_place.def \
      --final-def build/hxc_top/results/6_final.def --slice-lef build/hxc_slice/hxc_slice.lef \
      --out build/checks/floorplan_faults -- python3 flow/common/check_floorplan.py --level hxc_top \
      --def build/hxc_top/results/3_place.def --lef CELL_LEFS build/hxc_slice/hxc_slice.lef \
      --max-layer M7 TOP_FLOORPLAN_TARGETS

On the placed and routed top above, all 16 bad inputs failed as expected:

======================  =====================================  ===========================
Fault                   Change                                 Items failed
======================  =====================================  ===========================
missing-slice           ``g_slice[3]`` removed                 slices, and the geometry
                                                               items, which cannot be
                                                               measured without it
flipped-slice           ``g_slice[5]`` FS in place of S        slice-orientation,
                                                               slice-pin-sides (520 pins)
wide-column-channel     east column 1 um further east, die     channel-column (12.964 um)
                        1 um wider
wide-row-channel        all above the lower row channel        channel-rows (12.356 um)
                        0.5 um higher
tall-spine              upper half 1 um higher                 spine (120.880 um)
wide-strip              all east of x = 7.5 um 1 um further    edge-strips (west 16.024 um)
                        east
line-ports-west         ``ing3_*``, ``egr3_*`` on the west     line-ports (520 ports)
                        edge
ahb-port-off-spine      ``ahb_hsel`` beside slice 0            spine-ports
cell-over-slice         one cell inside slice 2                keep-outs
unknown-master          one cell of master ``FAULT_CELL_X1``   lef
broken-chain            a middle flop of chain 5 off its SI    chains, chain-cover
                        net                                    (12020 of 12435 flops)
long-chain              chain 1 led on into chain 2            chain-length (1644 flops)
chain-end-synchronizer  last flop of chain 2 named             chain-ends
                        ``*/stage1*``
slice-pins-turned       ``egr_credit`` on the east edge and    slice-pin-sides (16 pins)
                        ``fab_cmd_valid`` on the north in
                        the slice LEF
flow-layer-m8           ``--max-layer M8``                     routing-layers
wire-on-m8              one M7 wire of a signal net on M8      routed-layers
======================  =====================================  ===========================

For example::

    FAIL  check-floorplan/hxc_top/slice-orientation: 8 slices judged, slice 5 (east, lower) FS, wants S
    FAIL  check-floorplan/hxc_top/channel-column: 12.964, 12.964, 12.964, 12.964 um in the four rows, limit 12 um
    FAIL  check-floorplan/hxc_top/spine-ports: 272 ports (ahb, clk, rst, scan, test) on the west die edge between 251.640 and 371.520 um, 1 elsewhere ['ahb_hsel at 0.200, 551.904']
    FAIL  check-floorplan/hxc_top/routed-layers: 102821 routed signal nets on M1, M2, M3, M4, M5, M6, M7, M8, 1 above M7 (M8: ['_000165_'])
    floorplan_faults: 16 of 16 bad inputs failed as expected

Its first version broke chain 5 at ``scan_out[5]``, which failed
``chains`` but not ``chain-cover``, since every flop of an open chain is
still traced. The fault now cuts the chain in its middle.

Before and after
~~~~~~~~~~~~~~~~

==========================  ===============================  ===============================
Top item                    Before                           After
==========================  ===============================  ===============================
utilization                 judged against 0 +- 100%         not judged, with the reason
orientation                 a fixed list of eight            derived from each position
channels, spine, strips     against the generator's plan     against the targets
slice pin sides             not judged                       every slice pin, through its
                                                             orientation
top ports                   line ports by even and odd K,    line ports beside their slice,
                            AHB on the west edge             other ports within the spine
routing layers              setting equal to M7              setting and routed nets, limit
                                                             M7
==========================  ===============================  ===============================

The ``spine-ports`` item holds the clock and scan ports to the spine's west
end, where ``flow/hxc_top/pins.tcl`` puts them with the AHB and reset ports.
