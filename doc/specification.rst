Forssa-HXC cross-connect specification
======================================

Forssa-HXC is the hybrid TDM and packet cross-connect of a converged OTN and
packet transport chip, built in ASAP7 for 1.35 GHz at the slow corner (SS,
0.63 V, 100 C). It switches eight 256-bit client streams. The top level,
``hxc_top``, holds eight copies of one hardened partition, ``hxc_slice``,
around a central spine. Each slice owns one ingress, one shared-memory bank and
one egress. The spine owns the frame timer, the calendar arbiter, the cell
scheduler, the 8x8 crossbar, the AHB-Lite programming port and the stations of
the long buses.

Every port, register, word format and pipeline offset is given in the
Forssa-HXC interface document. This page gives the design around it: the data
flow, the clocks and resets, the floorplan and the budgets that follow from
them.

Sizing parameter
----------------

``NUM_SLICES`` sets the number of slices (planned 8, accepted 4 to 8). The
throughput scales with it. The ports of all eight slices stay at the top, so a
smaller build keeps its pinout.

The first synthesis counted the cells of each level, and ``NUM_SLICES`` was
set to the value in range that comes nearest 268,000 cells in all
(``NUM_SLICES`` slices plus the top). Both levels came out well under the
plan's estimates (29,000 and 36,000 for the top's own logic is the plan), so
the largest value in range is the nearest. The count and the choice:

=============================  ==========  ====================================
Item                           Cells       Run
=============================  ==========  ====================================
Slice, synthesized             16,855      slice placement 02 (runs/)
Top own logic, synthesized     37,883      top placement 02 (runs/)
Whole design with 8 slices     172,723     8 x 16,855 + 37,883
``NUM_SLICES``                 8           nearest 268,000 in the range 4 to 8
=============================  ==========  ====================================

``NUM_SLICES`` is a constant of the package ``hxc_pkg``, which both levels
read, because a hardened partition takes no parameter from its parent.

``make small-build`` builds the design with four slices, the fewest accepted,
from a copy of the package, and runs two testbenches on it in the four-state
simulator. The first reads ``AHB_ID`` to confirm the count, drives the inputs
of slices 4 to 7 at random and fails if any of their outputs, scan outputs
included, is not 0 at a ``clk_core`` edge. It lasts until every present slice
has changed ``ing_frame``. Then the main testbench runs each of its tests with
``+slices=4``. It carries TDM words and cells through the four present slices
with the same checks as at eight, drives the absent slices' inputs at random
and checks their outputs in every cycle. It also checks what the interface
states for a smaller build:

* ``CREDIT_INIT``, ``CREDIT`` and ``OCCUPANCY`` of absent egresses and banks
  read 0, at reset, while cells flow and after writes.
* Cells for egresses 4 to 15 are counted in ``DROP_EGRESS``, also where the
  sending slice has the ring of that egress enabled.
* Connected entries that name banks 4 to 15 leave their slot free for cells
  and set ``CAL_ERROR``, and the bits of absent egresses stay 0.
* The register and connection-memory windows of slices 4 to 7 are unmapped.

The spine's ties for absent slices that no port can see are not tested: the
crossbar's inputs and outputs, the reset stations, the credit charge mark, the
decode behind the AHB slave's window check, and the read data, notices, credit
pulses and register responses of absent slices, which the spine never reads.

Data flow
---------

An ingress word carries 256 bits with a 32-bit tag in its top bits. The tag
marks the word as a TDM slot word, with its slot number and frame parity, or as
a 32-byte cell, with its egress number. The ingress adds a SEC-DED (72,64) code
to each 64-bit lane, so the bank stores 288-bit words.

The bank holds 1,024 words in four sub-banks of 256. Each sub-bank is two
``fakeram_256x128`` macros for data and one ``fakeram7_256x32`` for the check
bits. Sub-banks 0 and 1 are the two TDM pages, and sub-banks 2 and 3 hold one
cell ring per egress, split into an even and an odd half. The bank takes one
write and one read per cycle, always in different sub-banks, so no access ever
waits.

In each slot the calendar arbiter takes the eight egresses' calendar entries as
fixed bank-egress pairs. The cell scheduler then matches the free egresses with
the free banks that hold cells for them, from 64 occupancy counters and eight
credit counters. The grants become read commands to the banks, and the read
words cross the 8x8 crossbar to the egresses, which correct single-bit errors
and drive the line.

One word per slice per cycle gives 8 x 256 bit x 1.35 GHz = 2.76 Tb/s. With
half of every calendar given to TDM, the cells must fill at least 85% of the
free slots, which gives at least 2.56 Tb/s at the egress ports.

TDM latency
~~~~~~~~~~~

Every bank-egress pair passes the same eleven registers from the arbiter's
grant to the egress output register, so the latency is 10 cycles for every
pair and never depends on cell load, as in the time-slot arbitration of A
Shared Scratchpad Memory with Synchronization Support (section IV). Outer-row
slices have longer wires, not more registers. The limit is 11 cycles, which
leaves room for one more station if the layout needs it.

The stages at 0.740 ns are budgeted as follows, with 22 ps of setup
uncertainty and 5% derate.

=====================================  ========================================
Stage                                  Content
=====================================  ========================================
grant to command station               spine centre to the column, about 130 um
command station to slice command       up to 200 um of M7 over an inner slice
register
command register to macro pins         ring-head multiplexer and about 100 um to
                                       the macro row; no adder before the pins
macro to read-data register            218 ps macro output, sub-bank select,
                                       about 100 um to the fabric edge
read-data register to data station     fabric edge to the spine column
data station to crossbar input         column to spine centre
crossbar input to output register      8:1 multiplexer of 288 bits
crossbar output to egress station      spine centre to the target column
egress station to slice input          up to 200 um of M7 over an inner slice
register
slice input to egress output           ECC decode and correction, and up to
register                               120 um from the egress pins to the line
                                       edge
=====================================  ========================================

Calendar and scheduler
~~~~~~~~~~~~~~~~~~~~~~

Each slice reads its calendar entry 8 slots ahead of the arbiter, so the entry
passes the slice edge, a station and three spine stages before the two-cycle
matching. The matching is a wrapped wavefront over the eight diagonals of the
request matrix. Because it takes two cycles, a request reserves its ring count
and its egress credit until the grant, and an ungranted request returns them.
A CREDIT_INIT write reaches the request logic on the edge on which it lands, and
the grant of a request made before it is not charged to the written value.
The start diagonal moves one step per slot and one more at every frame, so no
calendar can lock a flow out.

Programming
~~~~~~~~~~~

The AHB-Lite slave runs on ``clk_ahb`` (500 MHz). It decodes the whole address
map, answers unmapped addresses with ERROR at once, and hands each core
transfer to ``clk_core`` by a four-phase handshake. A core transfer ends on the
AHB side only once request and acknowledge are both low again, so the request
of a taken transfer rises on the next edge and an AHB reset cannot drop it.
No asynchronous reset term reaches the load enable or next state of a register
that the reset does not clear. The configuration master in
the core domain sends the request through the stations to the slice or the
spine registers and waits for the response.

Clocks
------

===========  ========  ==================================================
Clock        Period    Use
===========  ========  ==================================================
clk_core     0.740 ns  the whole data path, both levels
clk_ahb      2.0 ns    the AHB-Lite slave and its side of the handshake
shift        10 ns     every clock in scan shift (mode ``shift``)
===========  ========  ==================================================

``clk_ahb`` is asynchronous to ``clk_core``. Only the handshake crosses
between them: the request, the acknowledge and core-ready each pass a two-flop
synchronizer, and the address, data and read data are held stable in registers
while the request or acknowledge is high.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind one wrapper, with the test
enable tied to ``test_mode``. They gate the wide data registers on their valid
bits. The SRAM clock pins hang on the register tree.

Both levels bound their tree builder's skew to 15 ps, without regard to the
data paths, so that routing keeps 5 ps of the 20 ps that a station and the
slice port registers that it talks to may take. Without the bound, the
slice's tree builder spent skew on timing, and its own fabric port registers
spread over 20.2 ps at SS, the read data registers after the egress input
registers (slice skew 01).

Slice tree
~~~~~~~~~~

The slice's tree is built by the tree builder over its 3,761 registers and
14 SRAM clock pins. On sign-off 06 its registers stood 195 to 243 ps behind
the slice's clock pin at SS (the timing view's least and greatest clock tree
path at 20 ps of input slew), and the fabric port registers 230.6 ps. Five
buffer levels set it, each 37 to 69 ps at SS: the root (``BUFx12``, fanout
5), two levels that fan out across the slice with little load (a ``BUFx24``
at 32 fF takes 69 ps, most of it the cell's own delay), the clock gates'
level and the leaves (``BUFx10``, 16 to 26 registers each). A shallower tree
is discussed under Top tree.

Top tree
~~~~~~~~

The top's ``clk_core`` tree is designed from the floorplan rather than left
to the tree builder, because the slices carry 230 ps of their own tree, and
everything that exchanges data with a slice must be clocked that much later
than the slice's clock pin. The tree has three parts:

* A trunk from the ``clk_core`` port to eight leaf drivers, one per slice,
  whose branches are mirror images of each other.
* Under each leaf driver, the slice's clock pin and a station branch, which
  carries the clock gates and registers of the stations that talk to that
  slice. A station and the slice's port registers thus share the whole path
  down to the leaf driver.
* A spine branch from the trunk's centre, which carries the calendar
  arbiter, the cell scheduler, the crossbar, the configuration router, the
  frame timer and the core side of the AHB handshake.

Each branch starts with a delay line of clock buffers, which brings the mean
clock arrival of its registers to that of the slices' port registers. The
tree builder builds only the subtrees under the branches, one for every
group of registers on a clock gate and one for each branch's ungated
registers. ``clk_ahb`` keeps a tree of its own from the tree builder.

The trunk runs along the spine's centre line and up and down the columns.
The slice clock pins lie 121.6 um from each slice's line edge on its fabric
edge, so the west column's pins share one x and the east column's pins its
mirror image, and the trunk's cells sit on those lines
(``flow/hxc_top/clock_trunk.tcl``, which finds the port, the slices and
their pins by query and takes every place from the floorplan's figures):

============  =====  ========================================  ==============
Cell          Count  Place                                     Drives
============  =====  ========================================  ==============
Root          1      west edge strip, at the port              141.7 um
Repeater      1      spine centre line, halfway to the centre  141.7 um
Centre        2      die centre, one for each column           147.1 um
Column        4      column's pin line, spine centre line, one 54 um
                     for each side
Leaf          8      station band, on the column's pin line    6 um (inner),
                                                               130.2 um
                                                               (outer)
Pin driver    8      beside the slice's clock pin, in the      2 um
                     band or the row channel
============  =====  ========================================  ==============

The root, repeater, centre and column cells are ``BUFx16f_ASAP7_75t_R``,
each driving its wire and two cells of the next level, so no trunk stage
sees more than about 35 fF. The leaves and pin drivers are
``BUFx12f_ASAP7_75t_R``. An outer slice's leaf drives 124 um more wire than
an inner slice's, across the inner slice on M7 (which the slices leave
free). Without the pin drivers, that wire gave the outer slices' pins 85 to
90 ps of slew at SS, and the slice's own tree grows with the pin's slew while
a wire's delay does not fall from SS to FF as a buffer's does, so their
stations came 15 ps early at FF (top clock 01). With them, every pin sees 15
to 17 ps. The inner leaves are trimmed after the tree is built: each slice
whose port registers stand more than 3 ps before the latest slice's gets up
to two clock buffers ahead of its leaf, of the size and threshold (RVT or
LVT) that brings it nearest, so that the trim delays the pin and its stations
alike.

The trunk's nets route on M4 to M7 at twice the width and spacing of a
signal wire. The plan, from the kit's Liberty tables at 20 ps of input slew
and the layers' resistance and capacitance at double width:

==============================  =======  =======  ====================
Arrival                         SS (ps)  FF (ps)  Build G (top clock
                                                  01), SS / FF
==============================  =======  =======  ====================
Centre cells' input             128      86
Column cells' input             200      134
Leaf drivers' input             249      162
Outer slice clock pin           337      215      322.3 to 325.0 /
                                                  210.3 to 211.5
Inner slice clock pin, trimmed  337      215      321.4 to 322.3 /
                                                  203.2 to 204.0
==============================  =======  =======  ====================

Every slice pin of build G is within 5% of the plan. The slice port
registers stand about 215 ps (SS) and 125 ps (FF) behind the pin in that
build's flat timing.

Branches and their balance
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each leaf driver also drives the station branch of its slice. A station
branch carries the four station clock gates, the 45 ungated station
registers and the reset's last register before the slice
(``column_rst_n[k]``). Each branch (eight station branches and the spine
branch) starts with a head buffer (``BUFx16f_ASAP7_75t_R``) at its tap, which
drives the branch's clock gates and a root buffer at the middle of its
ungated registers. A station head drives its gates itself. The tree builder
builds the tree under each gate and each root buffer, and under the spine's
head, whose eighteen gates lie around the crossbar. Then, at SS:

#. The target of a station branch is its slice pin's arrival plus the mean
   clock arrival of the slice's fabric port registers. The slice's abstract
   step writes that mean beside each timing view (``hxc_slice_slow.clock``),
   from an ideal edge at the slice's clock pin, and the top adds the view's
   own change of clock tree path between that edge and the pin's slew. The
   spine's target is the mean of the eight.
#. The branch's delay line grows ahead of its head, one clock buffer at a
   time, until its latest group's mean register arrival is 20 ps before the
   target (``CLOCK_TRIM_ALLOWANCE``). A branch whose latest group is later
   than that already gets the head of the size that brings it nearest.
#. Every group then gets one to four clock buffers at its own root, until
   its mean arrival is within 3 ps of the target, so that the sizing on the
   routed wires has a cell to size in each group.

The delay lines and trims use RVT and LVT clock buffers (``CLOCK_TRIM_CELLS``),
as the slices' trees do. The balance after the tree reads clock wires as the
tool estimates them, by layer but not at double width, and an outer slice's
leaf wire came out about 20 ps faster once routed. So after detailed routing,
on the extracted wires (``flow/hxc_top/clock_rebalance.tcl``, from the routed
repair), the pin drivers, leaves and trims are sized again to the median of
the slices' port register arrivals, and then each branch's delay line and
head and each group's trims, one cell after another from the load back, each
taking the size and threshold (RVT, LVT or SLVT) that brings its registers
nearest their targets. A station branch falls to about 0.50 of its SS delay
at FF and the slice's tree to 0.565, so the routed sizing holds SS to its
target and FF to within 8 ps of its own (``CLOCK_FAST_ALLOWANCE``) before SS
gives way. Cells keep their places, and the repair's legalizing and
incremental route mend their neighbours and pins. The trunk, the delay lines
and the trims are kept from timing repair.

A shallower slice tree would shorten every delay line and the clock path
that the 5% derate applies to. Two changes to the slice's tree were built:
clock wires estimated on M5 during the tree left it exactly as it was,
since the tree builder prices its trunks by the layers on which they will
be routed. A buffer list of ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` alone
took the slow view's clock tree path from 192 to 240 ps down to 171 to 224
ps, and raised the tree's own skew from 8.0 to 10.8 ps (slice clock 01). It
is not kept: 16 ps less on each side of a station hop saves under 2 ps of
derate, against 3 ps of the slice's 15 ps skew bound.

Resets
------

``rst_core_n`` and ``rst_ahb_n`` assert asynchronously at the top. Each passes
one reset synchronizer. The core reset then passes two station registers to
each slice's ``rst_core_n`` port, where the slice registers it once more, and
the spine's own core logic takes its reset from a chain of the same depth. So
every core register enters and leaves reset on one edge. ``test_mode``
bypasses both synchronizers. Every other register uses a synchronous reset or
none, because ASAP7's scan flops have no asynchronous reset.

The behaviour of each reset alone is given in the interface document. After a
core reset the slice clears both pages and both connection memories in 256
cycles before it accepts a word or a connection-memory access.

Scan
----

Full scan has chains by clock domain with no lockup latches: 8 chains in each
slice and 16 in the spine, each of at most 1,000 flops. The scan ports are
declared in the RTL, and their outputs are tied low there. The layout swaps the
flops for scan flops after the floorplan and stitches the chains by location
after the first global placement. No chain ends on a synchronizer's first
stage. ``scan_en`` is distributed by a buffer tree.

Floorplan
---------

Slice
~~~~~

The slice outline is fixed at RTL freeze for 56% utilization, counted as placed
standard cells (with taps and buffers) plus macros over the core area. The
macros take 13,342 um2:

=====================  =====  ==================  ===========
Macro                  Count  Size (um)           Area (um2)
=====================  =====  ==================  ===========
fakeram_256x128        8      16.72 x 84.0        11,236
fakeram7_256x32        6      8.36 x 42.0         2,107
=====================  =====  ==================  ===========

The twelve bank macros form one row along the north edge in sub-bank order,
pins facing west, and take 8 x 16.72 + 4 x 8.36 = 167.2 um of the row. The
slice is 262.7 um wide, which leaves (262.7 - 167.2) / 12 = 7.9 um of pin
channel beside each macro. A 256x128 macro has 267 signal pins on its west
edge, and the channel gives about 220 vertical M3 tracks and 165 M5 tracks, so
the pins fan out on both. The check-bit macros are half as tall as the data
macros, and the two connection memories sit directly below the check-bit
macros of sub-banks 2 and 3, at the east end of the row next to the read
engine, four M4 tracks lower so that the routes of their top pins keep their
spacing to the check-bit macro's lowest pin. The logic fills the band below the macro row, with the ingress and
egress near the west edge and the read engine near the fabric edge.

The height follows from the count. With 16,855 synthesized cells the placed
standard cells with taps and buffers take about 3,000 um2, so 56% gives a
core of (13,343 + 3,000) / 0.56 = 29,200 um2, or 262.7 x 112.3 um (slice
placement 02). The band below the macro row is then 28 um tall, and it must
also give each of the 520 line pins an M4 track on the west edge below the
row, which it just does. The first estimate of the plan was 260 x 128 um. The
outline is fixed at RTL freeze from the count at that time.

Pins by edge, unmirrored:

===========  =================================================  ======
Edge         Ports                                              Pins
===========  =================================================  ======
West         ``ing_*``, ``egr_*`` (line)                        520
South        ``fab_*``, clock, reset, scan, ``test_mode``       717
===========  =================================================  ======

The scan pins sit at the east end of the south edge, so that each slice's
chains reach the end of the spine nearest it.

The egress data pins (``fab_egr_*``) sit at the west end of the south edge,
because the ECC stage closes only when they lie within about 120 um of the line
edge.

Each line output leaves the slice from a register of its own, an LVT
``SDFHx1``, packed with its output inverter in the row nearest its pin at the
west end of the logic band, within 10 um of the pin
(``flow/hxc_slice/line_outputs.tcl``, after the first global placement and
before the chains are stitched). The inverter, the only cell between the
register's QN and the pin, takes the size of ``INVx1`` to ``INVx4`` with the
most slack at the pin's load and is kept from repair, and so is the net from
the register to it. Each register's scan output gets a buffer of its own, so
that hold repair on the chain stays off the port's path. Left to the placer,
these registers stood 4 to 128 um from their pins, and ``egr_sof`` left the
slice 481 ps after the clock pin at SS in the view, against 337 to 376 ps
for every line output now (line outputs 01). ``ing_ready`` and ``ing_frame``
also feed the slice's logic, which reads a copy of each register.

Slice signals use M1 to M6. A third of the M6 tracks, spread evenly over the
whole slice, is blocked for the top's trunks, so the macro pin channels and the
logic band both keep two thirds of their M6. Supply straps use M5 and M6, and
the supply pins are on M6.

The top reaches the slice's pins through a strip along each pin edge, on the
pin's own layer (M4 on the west edge, M5 on the south edge), 0.2 um deeper
than the pins (0.284 um in all). The abstract leaves these strips open and
obstructs the rest of every layer that the slice uses, so the strips must
really be empty in the slice, or the top routes over metal that it cannot
see. The slice flow therefore bars every track of the pin layer inside the
strip that holds no pin, with a blockage one wire wide, and only the pins
and the wires that leave them along their own tracks remain. A bar one track
wide keeps the narrow-wire spacing (24 nm) to the pins' wires, where one
wide blockage would need the wide-metal spacing of 72 nm and leave no lane
beside a pin. Any wire of a net without a pin that still lies in a strip,
for example one that ends on a pin's track beyond the pin, is written into
the abstract as an obstruction. Obstructing the whole strip except the pin
shapes was tried first and cost the top's router its access to 362 pins.
Without the bars, the top's wires ended within 24 nm of the slice's own and
shorted to them at ten pins.

Top
~~~

==========  ====================  =========================================
Row         West column           East column (mirrored about Y)
==========  ====================  =========================================
Upper       slice 0, R0           slice 1, MY
outer
Upper       slice 2, R0           slice 3, MY
inner
Spine       AHB, clocks, resets,  crossbar at the centre
            scan and test at the
            west end
Lower       slice 4, MX           slice 5, R180
inner
Lower       slice 6, MX           slice 7, R180
outer
==========  ====================  =========================================

With 262.7 x 112.3 um slices, channels of just under 12 um, a 120 um spine
and a 15 um strip for port buffers along each die edge, the die is 567.4 um
wide and 623.2 um tall, about 0.354 mm2 (top placement 04). The plan's first
estimate, from 260 x 128 um slices, was 542 x 666 um. The line ports of each
slice lie on the die edge beside it.

The east column is mirrored about Y and the lower half about X, so that each
slice's line pins face the die edge beside it and all its other signal pins
(fabric, clock, reset, scan and ``test_mode``) face the spine. The line ports
of slice k (``ingk_*`` and ``egrk_*``) lie on that die edge within the
slice's height. The AHB, clock, reset, scan and ``test_mode`` ports lie on
the west die edge within the spine's height. The column channel and the two
row channels are each at most 12 um wide. The spine is 120 um tall and each
edge strip is 15 um wide, both within 0.32 um, because the slices sit on the
0.27 um row grid and move by up to one M4 pitch (0.048 um) to put their pins
on track. The top has no utilization target, since its outline follows from
the slices, channels, spine and strips. Top signals use M1 to M7. The
project's floorplan check holds the placed and routed top to each of these
items.

The plan gave the edge strips 5 um. Each slice's 520 line pins lie within
26 um of the die edge, and their nets, the die's pins and the port buffers
all meet in the strip beside it. In 5 um the global router found 509 tracks
for the 912 nets that must leave the strip beside slice 5 (GRT-0116), so the
strips are 15 um (top clock tree 01).

A line output has its port buffer and nothing else at the top. Each port
buffer (``BUFx6f_ASAP7_75t_SL``) is fixed in the strip on its slice pin's
row, against the slice's edge, before global placement
(``flow/hxc_top/port_buffers.tcl``), and both its nets are kept from repair.
Left to the placer, the buffers stood up to 13 um from their pins' rows, and
repair put up to six more cells on a line output's 15 um (flat timing 02).
The strip was not full: beside slice 2 the line ports' own cells took 120 of
its 1,685 um2.

The outer slices' fabric buses cross the inner slices on M7, which the slices
never use, so the partition has no feedthroughs. Stations and repeaters sit
only in the channels and the spine. One clock cycle carries a bus about 200 um
of M7 with no repeater over a slice.

Each station register stands in its band under the slice pin that it serves,
and every fabric pin of an outer slice has one repeater in the row channel
beside it, so the longest hop is the crossing of an inner slice and a row
channel (124 to 136 um), driven by a repeater or by a station flop. The run
along the band lies between the station and the spine's own register,
where timing repair may buffer it. The bus plan gives the cells and their
places.

Spine height
~~~~~~~~~~~~

Sixteen 288-bit words meet at the crossbar (eight inputs from the data
stations, eight outputs to the egress stations), 4,608 wires and about 5,000
with valid, start-of-frame and select. Half arrive from each side, about 2,450
on each of the crossbar's west and east faces. The horizontal layers M4 (48 nm
pitch) and M6 (64 nm pitch) give 120 / 0.048 = 2,500 and 120 / 0.064 = 1,875
tracks in a 120 um spine, 4,375 in all before power straps. With about 15% for
straps the demand is about 66% of the tracks on each face before local wiring,
which global routing must confirm before the outline is frozen.

Power
-----

The static IR-drop limit of 3% is shared: 0.5% inside each slice and 2.5% at
the top, because the top carries the whole die's current from the bumps. The
SRAMs are taken at 3 mW for each 256x128 and 1 mW for each 256x32, so the macros
of one slice draw 30 mW. The top's grid runs M8 and M9 from an area array of
bumps at 50 um pitch for each rail. Each bump is a 16 um pad, modelled as
sources spread under it. The grid joins each slice's M6 supply pins through
M7.

The top's drop analysis takes each slice as one instance and feeds its current
into the middle of each of its nineteen M6 supply pins of a rail, about 7.2 mA
a pin, so the drop there depends on how far the nearest M7 strap of the rail
stands from the slice's centre line and how far the rail's bumps stand from
that line. The grid is laid out for that:

* The M7 pairs run at 10.99 um, a whole step count between the two slice
  columns' centre lines, VSS first, with one pair just west of each column's
  centre line and a second pair just east of it only there. Each rail then
  has a strap 0.37 um and another 1.10 um from the middle of every M6 supply
  pin of the slices. With the first grid (pairs every 10.83 um from the edge
  strips) the nearest strap stood 1.6 to 2.3 um away, and each M6 pin carried
  its current that far at 1.3 ohm/um.
* The bump columns of each rail stand about a quarter pitch (12.1 to 12.9
  um) from the slices' centre lines, so that every slice draws both rails
  over about the same length of M8. Centred on the die, the array put one
  rail's column on the centre line of one column of slices and 25 um from
  the other's.

The trial analyses behind these choices, from the whole top run's drop of
4.70% down to 2.35%, are in the run records (top IR drop).

Budgets
-------

===================================  =============================================
Item                                 Budget
===================================  =============================================
Slice line ports                     0.360 ns in and out (330 ps outside, 30 ps for
                                     the top's port buffer, which takes 23 ps at the
                                     slow corner; the plan's first figure was 0.350)
Slice fabric ports                   0.400 ns in and out, registered at the edge
Top scan inputs                      0.200 ns outside, so that the 64 that cross the
                                     spine leave the slices their own 0.350 ns
Station to slice                     one cycle, about 200 um of M7
Clock skew, station to slice port    20 ps at most
register
Cells                                slice about 29,000 (ceiling 58,000), top own
                                     logic about 36,000 (ceiling 72,000)
SLVT                                 at most 35% of cells
===================================  =============================================
