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
