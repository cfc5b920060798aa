Bus plan
========

Each of the eight slices meets the spine through 698 fabric wires on the
south edge of its outline (unmirrored), 5,584 in all. They form ten buses.
Every bus passes one station register between the slice's edge register and
the spine's own logic, and the reset passes two. The stations of the
command, read data and egress data buses belong to the TDM read pipeline of
the specification, so every bank-egress pair passes the same registers,
whichever row its slices sit in. The outer-row slices have longer wires, not
more registers.

The lengths on this page come from ``flow/hxc_top/bus_lengths.py``, which you
can run on any placed or routed top DEF, and the slack and slew from
``flow/hxc_top/bus_timing.tcl`` on the routed top (see Measuring the
buses).

Where the buses run
-------------------

The top's floorplan script derives every size below from the slice abstract
(262.71 x 112.32 um). The figures are those of the placed top that the
lengths were taken from.

================================  ==================  =====================================
Region                            Size (um)           Holds
================================  ==================  =====================================
Spine                             567.38 x 119.88     arbiter, scheduler, crossbar, AHB,
                                                      configuration, frame timer, stations
Station band, one per column and  262.71 x 12.0       the stations of the slices in that
side of the spine                                     column and on that side
Row channel, between an inner     567.38 x 11.88      the outer slices' inverters, three
and an outer slice                                    of the reset's column stations
Column channel                    11.93 wide          routes only (soft keep-out)
Edge strip, west and east         15.0 wide           line port buffers
Die                               567.38 x 623.16
================================  ==================  =====================================

A station band lies inside the spine along its edge, under the column that it
serves. The slices' stations are fenced into it, so an inner slice's hop
stays within the band and the slice's edge, while an outer slice's hop also
crosses the inner slice and a row channel, 124.2 to 136.2 um in height
before any run along the band.

The fabric pins sit on the south edge in this order from the line edge:

================================================  ===================
Pins                                              Distance from the
                                                  line edge (um)
================================================  ===================
``fab_egr_*``                                     3.1 to 55.3
``fab_arr_*``, ``fab_clear_*``, ``fab_credit``    55.7 to 61.0
``fab_frame``, ``fab_swap``, ``fab_tdm_en``       61.6 to 62.9
``fab_rd_data``                                   63.5 to 198.8
``fab_cmd_*``, ``rst_core_n``                     123.0 to 138.3
``fab_rd_valid``, ``fab_cal_entry``               199.3 to 204.0
``fab_cfg_*``                                     204.2 to 225.5
``scan_in``, ``scan_out``                         231.3 to 246.1
================================================  ===================

The spine's own logic lies near the die's centre line (the crossbar between
210 and 355 um from the west die edge, the arbiter and the scheduler between
210 and 340 um), so a station sits between a pin near the line edge and a
register near the centre. The egress pins are at the line edge so that the
ECC stage closes (see the specification, Floorplan).

Layers
~~~~~~

=====  ==========  ==================================================================
Layer  Direction   Use by the top's buses
=====  ==========  ==================================================================
M2     horizontal  runs along the spine, bands and channels
M3     vertical    short jogs in the spine and channels
M4     horizontal  runs along the spine, bands and channels
M5     vertical    the slice's fabric pins, and jogs outside the slices
M6     horizontal  runs along the spine, and over a slice on the third of its tracks
                   that the slice leaves free (1.92 um open in every 5.76 um)
M7     vertical    every crossing of an inner slice by an outer slice's bus
M8-M9  -           supply only
=====  ==========  ==================================================================

Top signals route on M2 to M7 (M1 holds only cell pins). The slice blocks M1
to M5 over its whole outline and two thirds of M6, and never uses M7. Over
one inner slice M7 has 4,104 tracks, of which the 49 supply straps cover
about 470 (the grid puts two pairs on the slice's centre line, see the
specification's Power section), which leaves about 3,630 for the outer
slice's 698 fabric wires and its 19 other south-edge pins.

The buses
---------

.. list-table::
   :header-rows: 1
   :widths: 14 7 25 18 18 18

   * - Bus
     - Bits per slice
     - Slice ports
     - Source
     - Station
     - Sink
   * - Command
     - 11
     - ``fab_cmd_valid``, ``fab_cmd_cell``, ``fab_cmd_page``,
       ``fab_cmd_addr``
     - arbiter grant register, spine centre (T)
     - command station (T + 1)
     - slice command register (T + 2)
   * - Read data
     - 289
     - ``fab_rd_data``, ``fab_rd_valid``
     - slice read-data register (T + 4)
     - data station (T + 5)
     - crossbar input register, spine centre (T + 6)
   * - Egress data
     - 290
     - ``fab_egr_data``, ``fab_egr_valid``, ``fab_egr_sof``
     - crossbar output register, spine centre (T + 7)
     - egress station (T + 8)
     - slice egress input register (T + 9)
   * - Calendar entries
     - 17
     - ``fab_cal_entry``
     - slice calendar register (T - 7)
     - calendar station (T - 6)
     - arbiter input register, spine centre (T - 5)
   * - Arrival notices
     - 8
     - ``fab_arr_valid``, ``fab_arr_ring``, ``fab_clear_valid``,
       ``fab_clear_ring``
     - slice, on the macro edge of the write (W)
     - notice station (W + 1)
     - occupancy counters, spine centre (W + 2)
   * - Credits
     - 1
     - ``fab_credit``
     - slice credit register (C)
     - credit station (C + 1)
     - credit counter, spine centre (C + 2)
   * - Configuration request
     - 44
     - ``fab_cfg_req``, ``fab_cfg_write``, ``fab_cfg_addr``,
       ``fab_cfg_wdata``
     - configuration router, spine
     - request station
     - slice registers
   * - Configuration response
     - 34
     - ``fab_cfg_ack``, ``fab_cfg_err``, ``fab_cfg_rdata``
     - slice registers
     - response station
     - configuration router, spine
   * - Frame marker and swap
     - 3
     - ``fab_frame``, ``fab_swap``, ``fab_tdm_en``
     - frame timer, spine centre (T0 - 12)
     - marker station (T0 - 11)
     - slice, sampled at T0 - 10
   * - Reset
     - 1
     - ``rst_core_n``
     - reset synchronizer and hold counter, west end of the spine
     - centre station, then column station
     - slice reset register

T is the edge on which the arbiter issues a slot, and T0 that of slot 0 (see
the interface document, Data flow and timing). W and C are the edges on which
the slice loads a notice or a credit. The configuration buses carry one
transfer at a time, so their timing is free of the pipeline.

The stations are in ``rtl/hxc_slice_stations.sv``, one instance for each
slice (``g_slice[k].u_stations``). The data, egress and configuration
stations are clock gated on their valid bit. The reset's column stations are
``column_rst_n[k]`` in ``u_control/u_reset_ctrl``. The spine's own logic takes
its reset from a chain of the same depth, so it leaves reset on the same edge
as the slices.

Routes
~~~~~~

Every bus of a slice takes the same route. From its station it runs along the
station band under the slice's column on M2, M4 and M6, and reaches the
slice's fabric pins on M5.

* Inner row (slices 2 to 5): the pins face the band across the 1 um halo, so
  the hop stays in the spine.
* Outer row (slices 0, 1, 6 and 7): the hop crosses the inner slice on M7 and
  the row channel, and reaches the outer slice's fabric edge from below
  (upper half) or above (lower half). Any run along the row is made in the
  band or the row channel, or over the slice on the free M6 tracks.

The spine segment runs from the station to the spine's own register on the
horizontal layers of the spine. The arbiter, scheduler, crossbar and frame
timer are near the centre line. The configuration router is in the west half
of the spine, and the reset comes from the synchronizer at the west end
through a centre station placed about 150 um from the west die edge.

Stations and where they are
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bus has exactly one station for each slice, in the band under that
slice's column, so the command, egress and marker stations are under the
target column and the data, calendar, notice, credit and response stations
under the source column. The reset has a centre station and one column
station for each slice. The column stations are not fenced into the bands,
and the placer puts them in the row channels or the spine, which can differ
from one build to the next.

Inside a band, each station register stands under the slice pin that it
serves (``flow/hxc_top/stations.tcl``). After the first global placement the
script finds, by query, the fabric pin on each station register's net
(straight, or through a repeater or the inverter after a flop that has only
an inverted output), and packs the register, with that inverter, into the
band's rows nearest the slice, within 2 um of the pin's x position. The
station's clock gate goes to the middle of its registers. The legalizer and
the repairs then move them no further than their neighbours. Left to the
placer, the stations gathered near the crossbar, and the slice's port buffer
drove up to 200 um of the band, which broke the slew limit on inner slices
too (``fab_egr_data`` of slices 2 to 4, up to 0.374 ns). With the stations
under their pins, the long run along the band lies between the station and
the spine's own register, on a net that timing repair may buffer.

The calendar, notice and credit stations are the exception. Their registers
sit behind a gate, which the script does not trace through, so the placer
leaves them near the arbiter and the scheduler, up to about 200 um from
their pins, and those hops are the long ones in the routed table below.

Repeaters
~~~~~~~~~

Every fabric pin of an outer slice (0, 1, 6 and 7) has one repeater, a
``BUFx12f_ASAP7_75t_L``, in the row channel beside the pin
(``flow/hxc_top/repeaters.tcl``). The script finds the outer slices by
query (a slice with another across a row channel from its fabric edge),
takes the channel's rows nearest the pin edge, and packs the repeaters in
pin order, each with its centre within 1 um of its pin's centre along the
edge. Each is fixed and kept from the repairs. The slice's ``rst_core_n``
pin, which is not a fabric pin, has none: its column station stands in the
row channel or the spine, and its slew is the least of any bus (see the
routed table).

=========================  =======  ===================================================
Pins of one outer slice    Count    What the repeater does
=========================  =======  ===================================================
Outputs (read data,        349      takes the slice's port buffer over 2 um at most and
calendar, notices,                  drives the hop over the inner slice to the station
credits, response)
Inputs (command, egress,   348      takes the hop from the station and drives the pin
request, frame marker)
=========================  =======  ===================================================

The repeaters as they stand in the routed top, measured by ``bus_lengths.py
--repeaters`` (``make -C flow/hxc_top bus-timing``), which fails when a
fabric pin of an outer slice has no repeater, when an inner slice has one,
or when one stands outside a row channel. Along is the distance from the
repeater's centre to its pin's centre along the edge, across the distance
at right angles to it, in um (bus lengths 04, on the top of sign-off 06):

=====  ==========  =========  ======  ============  =============  ===============
Slice  Fabric      Repeaters  Cell    Along, worst  Across         Other buffers
       pins                   rows                                 on the hops
=====  ==========  =========  ======  ============  =============  ===============
0      697         697        7       0.990         1.281 - 2.901  382
1      697         697        7       0.996         1.281 - 2.901  376
6      697         697        7       0.996         1.233 - 2.853  409
7      697         697        8       0.996         1.233 - 3.123  491
=====  ==========  =========  ======  ============  =============  ===============

That is 2,788 repeaters in all, every one in a row channel, in 7 or 8 of the
36 rows of each. The inner slices' pins have none. No repeater stands over a
slice, and none is a register, so every bank-egress pair keeps its latency.
The net between a repeater and its station is named
``fab_repeater_<k>_<pin>_hop``. The routed hold repair leaves these hops
alone (``ROUTE_KEEP_NETS`` in the top's settings) and puts its hold cells on
the short nets between repeaters and pins: a hold cell at the head of a hop
drove it with a slew of 0.415 ns (top route 02). It also keeps the cell that
drives each hop, the repeater or the station's register or inverter, at the
size that the placed repair gave it: with the barred delay cells out of its
reach, it had shrunk a station inverter on a 130 um hop to ``INVx1`` (flat
timing 02). The last column counts the
other buffers and inverters that the hops of each slice pass, from the
repairs; the inner slices' hops pass 389 to 635 of them.

Feedthroughs
~~~~~~~~~~~~

No bus passes through a partition, and none is planned to. The outer slices'
buses cross the inner slice on M7, over the outline, and the partition has no
pin on its north or east edge. This was checked three ways:

* The slice's timing view has no combinational arc. Every arc is a setup,
  hold or clock-to-output arc of ``clk_core``, or a check on the clock
  itself, so no input reaches an output without a register.
* In the routed slice, no net joins two ports (``bus_lengths.py
  --slice-def``).
* In the placed top, every fabric pin of slice k reaches a station of slice k
  through buffers, inverters or a reset gate alone, and no bus net reaches a
  second slice.

Wire lengths
------------

Each length is the routed wire from the station register to the slice pin,
added over the nets of the hop (through its inverter or gate and the
buffers after it), with the branch to the next scan flop. Inner is slices 2
to 5 and outer slices 0, 1, 6 and 7. The specification budgets a
station-to-slice hop at about 200 um of M7, and "Over 200" counts the bits
longer than that. Main layers are those that carry a tenth or more of the
bus's wire. The slack columns give the worst setup slack at SS and the worst
hold slack at FF of any path through a slice pin of the bus, and the slew
column the worst slew at SS at the slice pin or at its station register's
pin. Lengths are in um, slack and slew in ps. The figures are from bus
lengths 04 (runs/), on the top that sign-off 06 judged (commit 443a81e),
with the flow's extracted parasitics and propagated clocks.

===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======
Bus              Bits  Inner mean  Inner max  Outer mean  Outer max  Over 200  Main layers                  Setup SS inner  Setup SS outer  Hold FF inner  Hold FF outer  Slew SS
===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======
command          11    7.8         37.4       132.7       160.9      0         M7 88%                       +306.8          +222.0          +57.3          +92.5          189.0
read_data        289   5.1         128.1      128.7       314.3      4         M7 90%                       +222.0          +181.0          +5.9           +33.9          251.0
egress_data      290   12.6        262.4      139.1       404.1      18        M7 82%                       +236.0          +175.3          +65.7          +104.0         193.2
calendar         17    32.8        54.8       193.2       404.2      18        M7 49% M6 22% M5 13%         +262.0          +176.5          +52.1          +56.6          80.1
notices          8     179.0       229.5      257.8       355.3      41        M6 35% M7 30% M4 17% M2 12%  +227.1          +218.8          +60.6          +84.9          209.7
credits          1     147.0       208.6      279.8       334.3      6         M6 38% M7 24% M4 18%         +248.5          +326.9          +66.8          +93.6          199.4
config_request   44    8.1         28.3       134.8       144.3      0         M7 85%                       +210.4          +153.4          +66.7          +105.2         162.4
config_response  34    9.8         75.2       131.1       199.4      0         M7 86%                       +279.0          +324.3          +6.2           +34.7          95.7
frame            3     6.0         14.9       132.6       137.3      0         M7 89%                       +304.1          +260.4          +76.7          +95.7          142.5
reset            1     39.8        58.5       58.4        140.8      0         M7 32% M2 25% M3 18% M6 11%  +274.7          +223.2          +74.8          +77.3          63.7
===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======

87 of the 5,584 bits are longer than 200 um, against 805 in the placed
estimate of bus lengths 01, which was made before the stations were placed
under their pins. The outer slices' command, read data, egress
data, configuration and frame buses run 82 to 91% of their wire on M7, as
planned. The arrival notices, credits and calendar entries are the long
ones on the whole (outer means of 193 to 280 um, up to 404 um), and run along
the spine on M6 and M7. Their station registers sit behind a gate, which the
station placement does not trace through, so they stay near the scheduler
and the arbiter rather than under their pins.

Every bus meets its checks with room. The least setup slack is +153.4 ps
(``fab_cfg_wdata[6]`` of slice 7) and the least hold slack +5.9 ps (read
data of slice 5, in the inner row, where the slice's port register drives
the station with no repeater). Sign-off's own extraction
leaves less on that bus: the top's least hold slack, +3.6 ps at FF, is on
slice 4's read data into its data station (sign-off 06). The worst slew is 251.0 ps, at the
data station's clock gate enable driven by ``fab_rd_valid`` of slice 1,
which leaves 69.0 ps under the 320 ps limit. The least capacitance slack on
the drivers of these paths is 20.5 fF, and no fanout limit is set.
``fab_egr_sof`` has no check, because the slice reads it nowhere (see the
integration notes, Views). Bus lengths 04 gives the same figures for each
row and corner.

TDM latency
-----------

A TDM read crosses three of these buses: the command bus to the source bank,
the read data bus back to the spine, and the egress data bus to the target
egress. Each adds one station and one slice edge register, so every pair has
the eleven registers of the specification's TDM read pipeline, from the
arbiter's grant to the egress output register.

========================================  =====  ======  ==================
Figure                                    Limit  RTL     Final netlists of
                                                         both levels
========================================  =====  ======  ==================
Latency, every bank-egress pair (cycles)  11     10      10
Spread over the 64 pairs, with and        0      0       0
without cell load (cycles)
========================================  =====  ======  ==================

The testbench measures both from the ports (``FIGURE tdm_latency_cycles``
and ``FIGURE tdm_latency_spread_cycles``). At RTL, each of the 64 pairs took
10 cycles in bench 01 and in the run record TDM latency 01, which lists them
one by one. ``make latency-gates`` runs the same workload on the final
netlists of both levels, the top's with the slice's in each partition, from
X and without timing, and lists every pair at RTL and on the netlists side
by side (TDM latency 02, on the build that sign-off 05 judged; the own
checks of sign-off 06 ran it again on that run's build). Every pair
took 10 cycles there too, with and without cell load.
The spare cycle leaves room for one more station on one of the three hops,
added for every slice alike, should routed timing need it.

Crossbar faces
--------------

Sixteen 288-bit words meet at the crossbar, 8 from the data stations and 8 to
the egress stations, about 2,450 wires on each of its west and east faces by
the plan. A 120 um spine has 2,500 M4 and 1,875 M6 tracks before straps (see
the specification, Spine height). ``make -C flow/hxc_top faces`` routes the
placed top globally and counts the nets whose horizontal guides cross each
face inside the spine, against the tracks that no strap covers. The faces are
taken at the crossbar's cells, leaving out the outer twentieth on each side.

======================  =============  =========================  ====================
Face                    Nets crossing  Routes on M2 / M4 / M6     Share of free tracks
======================  =============  =========================  ====================
Plan, each face         about 2,450    M4 and M6 only             66% (M4 and M6)
West, x = 260.1 um      2,916          1,735 / 1,848 / 1,016      65% / 74% / 58%
East, x = 343.8 um      2,447          1,243 / 1,516 / 879        47% / 61% / 50%
======================  =============  =========================  ====================

The free tracks are 2,672 on M2, 2,497 on M4 and 1,741 on M6 across the
spine. The west face carries more than the plan because the scheduler, the
arbiter and the configuration paths lie west of the crossbar and cross it
too. On M4 and M6 together the west face is at 68% and the east at 57%. The
global route ended with 141 gcell edges over the router's derated capacity
and none short of physical tracks. Of the 136 places in its congestion
report, 42 are in the station bands and 94 in the spine between them. The
spine's height holds at global route.

Measuring the buses
-------------------

Run the script on a top DEF. It reads the kit's LEFs and the slice abstract
by default (``--lef`` replaces them), reports its progress on standard error,
and prints two tables, by bus and by bus and slice, in the form above:

.. code-block:: sh

   python3 flow/hxc_top/bus_lengths.py build/hxc_top/results/3_place.def \
     --slice-def build/hxc_slice/results/6_final.def

On a DEF with routed nets it gives the routed wire by layer instead, and then
includes the branch to the next scan flop. ``--budget`` sets the length above
which a bit is counted (200 um). It exits 1 when the DEF can't be parsed, a
bus has no pin on a slice, a fabric pin belongs to no bus, a pin of a bus net
can't be located, a pin reaches anything but its own station, a repeater is
over a slice, a bus net reaches a second slice, or a net of the slice DEF
joins two ports.

The routed table above comes from one make target, which times the routed
top at SS and at FF, each corner in its own session, and then runs the
script with both reports (``--timing``) to merge length and timing:

.. code-block:: sh

   make -C flow/hxc_top bus-timing

The timing probe takes the bus table from the script (``--list-buses``), so
both group the pins alike. For every slice pin of every bus it reports the
worst setup and hold slack through the pin, the slew at the pin and at the
station register's pin, and the least capacitance slack of the drivers on
its worst path. It writes ``build/hxc_top/busplan/bus_timing_slow.txt`` and
``bus_timing_fast.txt``, and the merged tables go to ``bus_table.txt`` in the
same folder. To measure another build, give ``BUS_RESULTS``,
``BUS_SLICE_DEF`` and the slice views (``SLICE_LEF``, ``SLICE_LIB_SLOW``,
``SLICE_LIB_FAST``) on the command line. The target reads the results and
rebuilds none of them.

The probe exits 1 when a pin of the bus list is missing on a slice, a pin is
unconstrained, a pin named in ``BUS_UNREAD_PINS`` has a check after all, a
pin's worst path reaches no station of its own slice, a slew or capacitance
limit can't be found, or a fabric pin is in no bus. The merge exits 1 when
a report did not finish, a bus pin of the DEF lacks timing at either
corner, a fabric pin of an outer slice has no planned repeater, an inner
slice has one, or one stands outside a row channel.

What is not checked yet
-----------------------

The routed table rests on the flow's own extraction, not on the fresh one of
sign-off, and times each slice as its Liberty view, so a path inside the
slice is the view's arc. Only the functional mode is timed, at SS and FF.
Crosstalk is not analysed. The station-to-slice skew limit of 20 ps is not
met (67.0 ps at SS and 41.3 ps at FF on the same build, the project's
port-skew check in sign-off 06).
