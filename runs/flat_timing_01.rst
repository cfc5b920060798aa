Flat timing 01: both levels flat, port register skew, SLVT share and outline
============================================================================

These runs read the first routed top, on the flow of commit 80f6340; ``runs/top_route_01.rst`` gives the figures of the rebuilt levels.

The top was timed flat for the first time: the top's netlist with the routed
slice's netlist under each of the eight ``g_slice[k].u_slice`` instances, the
top's parasitics, and the slice's extracted parasitics read under every
instance. The top reached its final stage during this work, so the main
figures below are on both levels' final netlists and parasitics. Earlier runs
on the unrouted top, with estimated parasitics, are kept for comparison.

Neither level is signed off by these runs. The sign-off command was not run on
the routed top, and the top's final stage stopped on PSM-0021 (M8 and M9 have
no resistance) after it had written ``6_final.v``, ``.def`` and ``.spef``, so
the flow's own final timing report of the top does not exist.

Databases
---------

The flow rewrote both levels several times while these runs were made, so
each run read a copy taken at one moment. The copies are named by the first
16 digits of their SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Level
     - Database
     - Parasitics
   * - hxc_slice
     - 6_final (netlist ``3efcfbad4e2e418d``, SPEF ``fc9db25a641a95da``)
     - the flow's extraction
   * - hxc_top
     - 6_final (netlist ``40a9ebc8bebe403a``, SPEF ``e46519081a8da3e0``)
     - the flow's extraction
   * - hxc_top
     - 5_2_route (``f674f645e08ba7f3``)
     - extracted by ``flat_estimate.tcl`` with the flow's rules
   * - hxc_top
     - 5_1_grt (``9e10331b44b3d952``)
     - estimated from the global routes
   * - hxc_top
     - 4_cts (``9cbeb2332514d08b``)
     - estimated from the placement

The 5_2_route database is the parent of the final one. The 4_cts and 5_1_grt
databases come from an earlier pass of the top's flow.

Running the checks
------------------

The make fragment ``flow/common/own_checks.mk`` holds the targets. You run
them from the repository's root once the top Makefile includes it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Output in ``build/flat/``
   * - ``flat-timing``, or one of ``flat-timing-{ss,ff}-{func,shift}``
     - ``flat-timing-*.txt``, ending with a line ``flat:``
   * - ``slice-timing``, or one of ``slice-timing-*``
     - the same for the slice alone
   * - ``port-skew``, or one of ``port-skew-{slice,top}-{ss,ff}``
     - ``port-skew-*.txt``, with lines ``skew:``
   * - ``check-vt``
     - ``check-vt-hxc_slice.txt`` and ``check-vt-hxc_top.txt``
   * - ``check-floorplan-final``
     - the floorplan check of both final DEFs, on the terminal

Each flat session reads the kit Liberty of one corner with the two SRAM
views, links ``hxc_top`` with the slice as a module, reads the top SPEF and
the slice SPEF under each instance, reads the top's constraints of the mode
as sign-off does (``HXC_SCAN_FREE=0``, after ``set ::clock_tree_built 1``),
derates the SRAMs 10% each way as the slice's constraints do, and propagates
the clocks. It stops with exit 1 on a missing input, a failed link, a read
error, or any loaded driver without parasitics. A session on the 278,268 leaf
cells takes 30 to 36 s on two threads.

Before the final stage you can time any stage of the top with
``FLAT_TOP_STAGE=4_cts`` (or ``5_1_grt``, ``5_2_route``). The netlist and
parasitics are then written from that database, estimated from the placement
or the global routes, or extracted from detailed routes. The top's clock is
not built before ``4_cts``, so timing from ``3_place`` gives clock latencies
of up to 14.5 ns and means nothing.

Flat timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 24 14

   * - Top database
     - SS setup WNS / TNS (failing ends)
     - SS hold WNS (ends)
     - FF hold WNS / TNS (failing ends)
     - FF setup WNS
   * - 4_cts, placement estimate
     - -76.0 / -9.6 ns (624)
     - -28.8 (42)
     - -35.1 / -1.8 ns (270)
     - +131.0
   * - 5_1_grt, global route estimate
     - -39.2 / -6.2 ns (448)
     - -91.0 (738)
     - -76.9 / -38.6 ns (1,328)
     - +148.5
   * - 5_2_route, own extraction
     - -51.0 / -41.7 ns (1,337)
     - -57.6 (126)
     - -46.0 / -13.0 ns (995)
     - +148.9
   * - 6_final, flow's extraction
     - -49.4 / -40.1 ns (1,277)
     - -57.7 (125)
     - -45.8 / -13.0 ns (1,004)
     - +133.9

All figures are in ps unless marked, in the functional mode. In the shift
mode setup passes with +8,405 ps at SS, and hold gives the same figures as in
the functional mode, because the failing hold checks are the same scan and
data pins in both. The 5_2_route figures, from this project's own extraction,
lie within 1.6 ps of the final ones on every failing check, which supports
timing a top that has routed but not finished. Only the FF setup WNS, with
over 130 ps to spare, moved more (15 ps).

The slice alone, from the same session script, meets every check:

==========  ==============  ============
Corner      Setup WNS       Hold WNS
==========  ==============  ============
SS, func    +27.4 ps        +15.5 ps
FF, func    +168.1 ps       +9.2 ps
==========  ==============  ============

Failing endpoints of the final top, sorted by the kind of path::

    SS setup: 1277 endpoints, slice egress register -> egrK_data port, -49.4 (egr6_data[58])
    FF hold:   799 endpoints, slice fab_rd_data / response register -> station D, -41.9
    FF hold:   142 endpoints, spine register QN -> next scan flop SI, -45.8
    FF hold:    63 endpoints, ingK_data port -> slice u_ingress/port_data, -15.1

The egress setup misses come from the top's hold repair. Of the 2,048
``egr*_data`` bits, 1,481 carry one to seven top-level hold buffers between
the slice's output buffer and the port buffer, and 1,139 carry four or more.
The output budget is 330 ps from the mean clock arrival, whose reference
register in the flat design is a slice register. The worst path launches at
688.8 ps in slice 6, passes six hold buffers (179 ps at SS), and is judged
against ``g_slice[3].u_slice/u_egress/egr_data[74]``, clocked at 586.7 ps::

     875.7 v hold50994/Y (BUFx2_ASAP7_75t_R)
     ...
    1019.8 v hold50998/Y (BUFx2_ASAP7_75t_R)
    1039.5 v output4043/Y (BUFx6f_ASAP7_75t_SL)
    1040.5 v egr6_data[58] (out)
     991.2   output external delay -330.0
     -49.4   slack (VIOLATED)

The read-data hold misses at FF are the case of the design review's finding
16. On the worst one the slice's register is clocked at 303.5 ps and the data
station at 396.0 ps, and the data path is only 53.7 ps long because the
station stands at the slice's pin. The scan hops in the spine miss hold for
the same reason: the worst one launches at 317.2 ps in a station of slice 3,
is captured at 407.7 ps in a station of slice 1, and has 44 ps of data path.
The next section measures that spread.

Clock skew at the port registers
--------------------------------

A port register is a register whose data input or output reaches a ``fab_*``
port through buffers and inverters alone (port and hold buffers included).
On the slice, 680 registers qualify. Seventeen port bits (``fab_cmd_valid``,
``fab_frame``, ``fab_swap`` and others) pass a gate before their register, so
they are not in the groups. Each arrival is the mean of the early and late
rising-edge latency, and skew is capture less launch.

The slice alone spreads its port registers over 15.7 ps at SS (228.0 to
243.7 ps) and 14.3 ps at FF (130.3 to 144.5 ps), within the 20 ps bound.

On the final top, 652 station and port register pairs per slice:

=====  ==========================  ========================
Slice  SS worst skew (pairs over)  FF worst skew (pairs over)
=====  ==========================  ========================
0      +41.5 ps (557)              +38.8 ps (638)
1      +41.6 ps (321)              +35.5 ps (288)
2      -52.3 ps (652)              +49.8 ps (652)
3      +52.4 ps (641)              +30.3 ps (106)
4      +14.8 ps (0)                +35.3 ps (570)
5      +47.8 ps (652)              +36.1 ps (519)
6      +47.9 ps (52)               -27.8 ps (213)
7      -47.6 ps (76)               -14.7 ps (0)
=====  ==========================  ========================

The check fails at both corners: 7 of 8 slices exceed 20 ps at each. The
stations of one slice spread over 36 to 61 ps at SS, against 16 ps for its
port registers, so the top's tree is the part to tighten. The same check gave
30.1 ps (SS) and 33.6 ps (FF) on the 4_cts database with placement estimates,
and 89.2 ps and 72.7 ps with the estimates from global routes.

SLVT share
----------

Cells are counted from each final DEF by the suffix of their name. Fill and
decap cells (LEF class CORE SPACER), taps (CORE WELLTAP) and macros (BLOCK)
are left out.

==========  =======  ========  ========  =========  ===========
Level       Cells    LVT       RVT       SLVT       SLVT area
==========  =======  ========  ========  =========  ===========
hxc_slice   23,711   16.6%     78.3%     5.0%       3.7%
hxc_top     88,468   11.3%     75.4%     13.3%      11.3%
==========  =======  ========  ========  =========  ===========

Both are under the 35% limit. Left out were 25,545 fill and decap cells, 666
taps and 14 SRAMs in the slice, and 341,452 fill and decap cells, 16,798 taps
and 8 slices at the top. Over the whole chip (eight slices and the top) the
SLVT share is 7.7% of the cells.

Outline check on the routed levels
----------------------------------

``check_floorplan.py`` failed on the routed slice, and on the routed top's
chains, before this run:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item on the final DEF
     - Before
     - After
   * - Slice utilization
     - 66.7% over the die, fill and decap cells counted (FAIL)
     - 57.2% over the floorplan's core, 25,545 fill and decap cells left out
   * - Slice reserved M6
     - 0 bands, since the final DEF keeps no blockages (FAIL)
     - 20 bands from the M6 tracks over 34.2% of the slice, and none of 2,880 nets on M6 inside a band
   * - Slice macro channels
     - not checked
     - 12 channels of 7.884 um, as the floorplan gives
   * - Top scan chains
     - 1 of 16 traced (FAIL)
     - 16 of 16
   * - Top channels between slices
     - not checked
     - 11.964, 11.856 and 11.904 um against 11.934, 11.880 and 11.880 um planned, limit 12 um
   * - Top spine and edge strips
     - not checked
     - spine 119.880 um, strips 14.970 to 15.144 um against 15.012 and 15.120 um

The chain tracer walked at most six buffers from one scan flop to the next,
and hold repair after the tree puts six or more on some scan paths. It now
walks up to 64. Utilization now counts over the core that the floorplan wrote
(``CORE_AREA``), because the rows stop below the slice's macro row. On the
placed slice the figure moves from 55.3% (over the die) to 56.0%. Both placed
levels still pass every item, as CI runs them.

Failures on bad inputs
----------------------

Each check was run once on an input made to break it, and failed with exit 1
(make reported exit 2)::

    $ make flat-timing-ss-func                        # no routed top in that copy
    load: FAILED, TOP_NETLIST: no file .../hxc_top/results/6_final.v, or an empty one

    $ make flat-timing-ss-func FLAT_TOP_STAGE=5_2_route FLAT_SLICE_SPEF=truncated.spef
    [ERROR STA-1670] truncated.spef line 895499, syntax error at the end of the file.
    load: FAILED, read_spef -path g_slice[0].u_slice truncated.spef: STA-1670

    $ make flat-timing-ss-func FLAT_TOP_STAGE=5_2_route FLAT_SLICE_SPEF=cut_at_net.spef
    load: annotation: 100088 drivers without parasitics (1536 without a load, 112 tie cells), 0 in part
    load: FAILED, 98440 loaded drivers without parasitics (g_slice\[0\].u_slice/_17649_/Y, ...)

    $ make flat-timing-ss-func FLAT_TOP_STAGE=5_2_route FLAT_SLICE_NETLIST=renamed_slice.v
    load: FAILED, link of hxc_top failed (0): a cell is in no netlist and no Liberty file

    $ make port-skew-slice-ss PORT_SKEW_BOUND=1
    skew: level=hxc_slice corner=SS registers=680 arrival=228.0..243.7 spread=15.7 bound=1 result=EXCEEDED

    $ make port-skew-top-ss FLAT_TOP_STAGE=5_2_route PORT_PATTERN='fabric_*'
    skew: slice=g_slice[7].u_slice pins=0 stations=0 port_registers=0 result=FAILED (empty group)
    skew: level=hxc_top corner=SS slices=8 worst=0.0 bound=20 result=FAILED (empty group)

    $ make check-vt SLVT_LIMIT=4
    check_vt: FAILED, SLVT 5.0% of the cells, limit 4%

    $ check_floorplan.py --level hxc_top --def top_slice3_moved.def ...   # slice 3 moved 3 um east
    FAIL  check-floorplan/hxc_top/channel-column: 11.964 to 14.964 um, floorplan 11.934 um, limit 12 um
    FAIL  check-floorplan/hxc_top/edge-strips: west 15.024 um (floorplan 15.012), east 11.970 um ...

    $ check_floorplan.py --level hxc_slice --def 6_final.def --reserved M6 90 60 ...
    FAIL  check-floorplan/hxc_slice/reserved-wires: 28998 wire and via shapes of 2880 signal nets on M6, 1800 nets inside a band

The truncated SPEF is the slice's cut at half its bytes, and the second one is
cut after its 12,000th net. The renamed netlist has its module renamed
``hxc_slice_renamed``.

Open and unchecked
------------------

* The flat session counts port budgets from the mean clock arrival over every
  register of the flat design, slices included. Sign-off times the top with
  the slices' views, whose registers do not count for the mean, so its port
  reference can differ from this one.
* Tie cell nets without parasitics pass the annotation check. The placement
  estimate leaves out 26 of them at the top, and the routed SPEFs annotate
  every one.
* The 17 fabric port bits whose register sits behind a gate are in no skew
  group.
* The figures on 4_cts and 5_1_grt rest on estimated parasitics. Every path
  through an SRAM rests on its typical-only view with the 10% derate, so its
  figure is an estimate too. None of the failing paths above passes an SRAM.
* ``make -C flow/hxc_slice print-KIT_LIB_FILES_slow`` prints nothing, because
  the stock flow has no such variable. The fragment asks the level's own
  Makefile for it instead.
