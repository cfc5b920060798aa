Integration notes
=================

Forssa-HXC reaches the chip as one hardened block, ``hxc_top``, of 567.378 x
623.160 um in ASAP7. Inside it, eight copies of the hardened partition
``hxc_slice`` (262.710 x 112.320 um) stand in two columns, two rows above and
two below a 120 um spine. You place ``hxc_top`` between eight framers that
abut its west and east edges, connect its AHB-Lite port to the system fabric,
and join its M8 and M9 straps to the chip's bumps. The block is not signed
off yet, and its open items are listed at the end of this page.

Views
-----

``make views`` builds both levels and writes their hand-off views into
``build/views/hxc_slice/`` and ``build/views/hxc_top/``, with a list of every
file in ``build/views/MANIFEST``. You need the top's views to place and time
the block, and the slice's only to time or check the top flat.

===========  =========================================  ==========================================
View         File                                       Made by
===========  =========================================  ==========================================
GDS          ``<level>.gds`` (the top's holds the       the flow's merge of the routed level
             slices)
LEF          ``<level>.lef``                            the level's abstract from the routed
                                                        database
Liberty      ``<level>_slow.lib``, ``_typ``, ``_fast``  the timer from the routed database, one
                                                        session for each corner
Netlist      ``<level>.v``                              the flow's final netlist, without
                                                        physical cells
Parasitics   ``<level>_slow.spef``, ``_typ``,           extraction of the routed database, once
             ``_fast``                                  for each corner
Constraints  ``<level>.func.sdc``,                      each mode as sign-off reads it, written
             ``<level>.shift.sdc``                      back by the timer as plain SDC
===========  =========================================  ==========================================

The abstract and the Liberty views are written from the routed database with
its parasitics and clock tree. Each Liberty view comes from a session with only
its corner's libraries loaded, because with several corners loaded the fast
view takes the slow corner's clock-to-output delays and hides hold misses at
the level above. The constraints that these sessions read have no driving
cells, which the timing model would add to every arc, and leave ``scan_en``
and ``test_mode`` free to keep the scan arcs. The slice's Liberty views hold
setup and hold checks at every input but ``fab_egr_sof``, which no logic
reads, clock-to-output arcs, the clock's insertion delay and no combinational
arc. The top's have no arc at ``ahb_htrans[0]``, which the AHB-Lite slave does
not read because NONSEQ and SEQ differ only in bit 0. Their source latency is
zero. Beside each of the slice's views, the same session writes the mean clock
arrival of its fabric port registers (``hxc_slice_<corner>.clock``).

ASAP7 has one set of extraction rules, with one model and no spread for
process or temperature. The three parasitics files of a level are therefore
the same extraction under three names, and their sums in the manifest are
equal. Use them with the corner's Liberty, and note that no RC corner is
modelled. The views' parasitics can differ from the flow's own final SPEF in
where a few resistors are split at a pin, because that depends on the
libraries that the session has loaded. The total capacitance of every net is
the same in both.

The constraints of each mode are read as sign-off reads them, after the tree
with the slow and fast corners loaded, and written back by the timer. Every
port delay then names the register nearest the mean clock arrival at both
corners as its reference pin, so the files need none of the sign-off
command's procedures that ``constraints/<level>.<mode>.sdc`` sources. The
driving cells name no library, so that a file reads with any one corner
loaded. The written files carry no comments: the reason for each exception
stands in ``constraints/``.

``make views-check`` reads every view back, each in a fresh session, and
exits nonzero on any miss:

===========  ================================================================
View         Read back and confirmed
===========  ================================================================
LEF          in the router's LEF reader: one macro of class BLOCK named after
             the level, its size equal to the routed die, one pin with a shape
             for every port bit of the netlist view, with the same direction,
             and the supply pins
GDS          in KLayout: one top cell named after the level, within the die,
             every cell with a layout but the SRAMs (which the kit draws
             none of), and the top's eight slices
Liberty      in the timer, under the netlist that instantiates the level (the
             top's netlist for the slice, a wrapper for the top) with the
             kit's Liberty and LEF: every instance links to the view, its pins
             are the level's ports, and every pin has a timing arc unless the
             level reads nothing from it
SPEF         in the timer, under the level's netlist: no warning, and no
             driver without parasitics that has a load
SDC          in the timer, under the level's netlist, with each corner
             loaded alone: no warning or error, and at least one clock
===========  ================================================================

Set ``VIEWS_BUILD`` to take the views from another build folder, as in
``make views-write views-check VIEWS_BUILD=<folder>``. Neither target builds
anything, so a missing view is a miss.

Sign-off 03 timed the top on the slice's views. ``make views`` ran inside
``make signoff`` there, and its typical view of the top lacked the slices'
timing (555 timing groups against 17,579 in the slow view), because the top
took the slice's views at its slow and fast corners only. The top's typical
corner now takes the slice's typical view. The own checks of Sign-off 11
read every view of that build back, 28 of 28.

=========  =================  ============================================================
Corner     Conditions         Use
=========  =================  ============================================================
slow       SS, 0.63 V, 100 C  setup and hold, the 1.35 GHz target's corner
typical    TT, 0.70 V, 25 C   setup and hold
fast       FF, 0.77 V, 0 C    setup and hold
=========  =================  ============================================================

Pins
----

Every signal port of the top is an M4 pin on the west or east die edge, and
the line ports of slice k lie beside slice k, each at the height of its slice
pin (within 0.024 um). Counts and heights (from the south edge) are the routed
top's DEF.

=====  ==========================================================  =====  ==============
Edge   Ports                                                       Pins   Place (um)
=====  ==========================================================  =====  ==============
West   slice 0 line ports (``egr0_*`` below ``ing0_*``), slice 2   1,040  496.8 to 523.0,
                                                                          372.6 to 398.8
West   slice 4 line ports (``ing4_*`` below ``egr4_*``), slice 6   1,040  224.4 to 250.6,
                                                                          100.2 to 126.4
West   ``ahb_*``                                                   106    304.6 to 344.9
West   ``clk_core``, ``clk_ahb``, ``rst_core_n``, ``rst_ahb_n``,   6      302.3 to 304.2
       ``scan_en``, ``test_mode``
West   ``scan_in``, ``scan_out``                                   160    265.5 to 369.5
East   line ports of slices 1, 3, 5 and 7, beside their slices     2,080  as on the west
=====  ==========================================================  =====  ==============

That is 2,352 signal pins on the west edge and 2,080 on the east, 4,432 in
all. Each slice has 260 ingress pins (``ing<k>_data`` 256, ``valid``,
``ready``, ``sof``, ``frame``) and 260 egress pins (``egr<k>_data`` 256,
``valid``, ``sof``, ``err``, ``credit``). The slices stand at x = 15.012 um
(west) and 289.656 um (east), oriented as ``floorplan.json`` in
``build/hxc_top/floorplan/`` gives (the DEF names the same orientations N, FN,
FS and S):

=====  ==================  ===========  =========  ===========  ==============================
Slice  Row                 Orientation  Line edge  Fabric edge  Pin order against the drawing
=====  ==================  ===========  =========  ===========  ==============================
0, 2   upper outer, inner  R0           west       south        as drawn
1, 3   upper outer, inner  MY           east       south        fabric pins run east to west
4, 6   lower inner, outer  MX           west       north        line pins run top to bottom
5, 7   lower inner, outer  R180         east       north        both orders reversed
=====  ==================  ===========  =========  ===========  ==============================

Mirroring changes only the direction in which the pins are counted. Every pin
keeps its distance from the line edge and from the fabric edge, so each
slice's line pins face the die edge beside it and its other pins face the
spine. The slice's own pins, drawn unmirrored, are on two edges (the bus plan,
Where the buses run, lists the fabric pins in order):

=======  =====  ====  ==============================================================
Edge     Layer  Pins  Ports and place (um)
=======  =====  ====  ==============================================================
West     M4     520   ``egr_*`` 1.06 to 14.11 and ``ing_*`` 14.16 to 27.26 from the
                      south corner, 0.048 um apart
South    M5     717   ``fab_*`` 3.1 to 225.5 from the line edge, with ``clk_core``
                      at 121.6 and ``rst_core_n``, ``scan_en`` and ``test_mode``
                      at 138.3 to 141.1, then ``scan_*`` 231.3 to 246.0
=======  =====  ====  ==============================================================

The abstract carries no antenna figures for its pins.

Clocks, resets and their order
------------------------------

============  ========  ==========  ==============================================
Clock         Period    Mode        Reaches
============  ========  ==========  ==============================================
``clk_core``  0.740 ns  functional  the spine's core logic and every slice
``clk_ahb``   2.0 ns    functional  the AHB-Lite slave, asynchronous to clk_core
both          10 ns     scan shift  every chain, the two clocks in phase
============  ========  ==========  ==============================================

Both clock ports assume a ``BUFx4_ASAP7_75t_L`` driver. The top's
``clk_core`` tree is a designed trunk to a leaf and a pin driver for each
slice, with each slice's stations on a branch under its leaf and the spine's
logic on a branch from the centre, each branch balanced to the slice port
registers' mean clock arrival (the specification's Clocks section). That mean
comes from a file that the slice's abstract step writes beside each timing
view, ``hxc_slice_<corner>.clock``, from an ideal edge at the slice's clock
pin. An integrator who uses the slice elsewhere clocks the logic that talks
to its fabric ports by that figure, plus the view's own change of clock
tree path with the pin's slew. On build G of the run record Top clock 01 the
slice pins stand within 3.6 ps of each other at SS.

Each reset asserts asynchronously and is released through a two-stage
synchronizer. Every other register uses a synchronous reset or none, so the
logic enters reset only while its clock runs. Each reset alone does the
following at the ports (the interface document, Resets):

==============  ===============================================================
Reset           Behaviour
==============  ===============================================================
``rst_core_n``  Rings, counters and credits clear, TDM is disabled and the
                configuration is lost. The core stays in reset for at least 8
                cycles however short the pulse. ``ing_ready`` falls on the
                third ``clk_core`` edge after the fall (the fourth when the
                fall is close to an edge), and words taken before that are
                lost. The slices then clear their pages and connection
                memories in 256 cycles, and ``ing_ready`` rises on edge 270 or
                271 after the release. AHB transfers to core addresses get
                ERROR until core-ready rises.
``rst_ahb_n``   The slave returns to idle and the core keeps switching. A
                transfer in flight finishes in the core and its response is
                discarded. ``ahb_hreadyout`` is low during the reset and for
                two ``clk_ahb`` edges after it, and, after a transfer that the
                reset cut off, until request and acknowledge are both low. An
                address phase in the first cycle after the reset waits and is
                then accepted.
==============  ===============================================================

The chip must follow this order:

1. Hold ``test_mode`` and ``scan_en`` low, because ``test_mode`` bypasses both
   reset synchronizers.
2. Run both clocks before either reset is released, and keep ``clk_core``
   running while ``rst_core_n`` is low.
3. Release the two resets in either order.
4. Poll AHB_STATUS bit 0 (core-ready) before any access to a core address.
5. Let the framers hold ``ing_valid`` high from the release if they need to.
   The first word is taken on edge 271, or 272 at the latest, at every slice.

The constraints bound each reset from its port, ``rst_core_n`` at 740 ps and
``rst_ahb_n`` at 2.0 ns, with no hold check.

Port budgets and the timing model's limits
------------------------------------------

Each budget below is the constraints' maximum delay outside the level,
counted from the register nearest the mean arrival of the port's clock. The
minimum delay is zero throughout.

=========================  =====  ======  =========  ========================================
Ports                      Level  Delay   Driver,    Note
                                          load (fF)
=========================  =====  ======  =========  ========================================
``ing*``, ``egr*``         top    330 ps  BUFx2, 4   the framers abut, both modes
``ing_*``, ``egr_*``       slice  360 ps  BUFx2, 4   30 ps more for the top's port buffer,
                                                     which takes 23 ps at SS
``fab_*``, ``rst_core_n``  slice  400 ps  BUFx4, 30  about 200 um of M7 to the station
``ahb_*``                  top    1.1 ns  BUFx2, 10  against ``clk_ahb``
``scan_in``                top    200 ps  BUFx2, 4   64 cross the spine to the slices' 350 ps
other scan, ``test_mode``  both   350 ps  BUFx2, 4
=========================  =====  ======  =========  ========================================

Every clock has 22 ps of setup and 8 ps of hold uncertainty in both modes, and
every path a 5% derate (0.95 early, 1.05 late). The SRAM macros take 10% each
way, since they have one typical view for every corner. The skew from a
station register to the slice port register it serves is budgeted at 20 ps.
Each of the top's exceptions (23 in Sign-off 11) has its reason in the
constraints. The AHB handshake is bounded at 740 ps each way with no hold
check, and the functional mode cuts the scan inputs within each clock and the
core chains' scan outputs.

A Liberty view shows a level at its ports only. The paths inside it are timed
at its own sign-off (the slice: +24.1 ps setup, +9.5 ps hold, Sign-off 11).
The run records name these effects, which the views cannot show:

==================================  ===============================================  ===============
Effect                              Figure                                           Run record
==================================  ===============================================  ===============
``ing_valid``, whose logic inside   met at the top, whose worst setup is +8.7 ps at  Sign-off 11
the slice takes 89 ps more than     SS on ``ing7_data[9]`` and worst hold +3.1 ps
the data pins'                      at FF, because the slice asks more hold and a
                                    later arrival of it than the budget
Station to slice port register      24.9 ps at SS on slice 0 against 20 ps; 18.0    Sign-off 11
skew                                ps at FF and every other slice met
Slice fabric port registers         spread over 13.1 ps at SS and 10.2 ps at FF,     Sign-off 11
                                    met, with the slice's tree built to 15 ps
Setup, timed flat                   +9.8 ps at SS on ``ing2_data[29]`` into slice    Sign-off 11
                                    2, met
Hold, timed flat                    +9.2 ps at SS (a station scan input) and +3.7    Sign-off 11
                                    ps at FF on ``egr3_data[0]``, met
==================================  ===============================================  ===============

The static drop limit of 3% is shared, 0.5% inside each slice and 2.5% at the
top, because the two drops add. The figures are percentages of 0.7 V:

=================================  ==========================================  =====  ===============
Level and grid                     Drop                                        Limit  Run record
=================================  ==========================================  =====  ===============
Slice                              0.25% on VDD (1.72 mV), 0.26% on VSS (1.81  0.5%   Sign-off 11
                                   mV)
Top, first grid (M7 every 10.83    4.70% on VDD (32.9 mV), 4.69% on VSS        2.5%   Sign-off top 02
um, bumps centred on the die)      (32.8 mV)
Top, committed grid, trial         2.35% on VDD (16.5 mV), and 2.25% on VSS    2.5%   Top IR drop
analysis with sign-off's sources   (15.8 mV) in trial e5 of the same grid
Top, committed grid, sign-off      2.35% on VDD (16.4 mV), 2.28% on VSS (15.9  2.5%   Sign-off 11
                                   mV)
=================================  ==========================================  =====  ===============

The top's own cells saw at most 7.6 mV (1.1%) in Sign-off top 02. Every drop
figure rests on the slices' power at the bench's workload (94.97 mW a slice,
789.3 mW for the block, Sign-off 11), which includes the SRAM estimates below.

Routing over a slice
--------------------

The top may route over a slice only where the slice's abstract leaves a layer
open. The figures are the bus plan's (Layers):

=====  ==========  ==============================================================
Layer  Direction   Over a slice
=====  ==========  ==============================================================
M1-M5  -           blocked, except a strip 0.284 um deep along each pin edge on
                   the pins' own layer (M4 on the line edge, M5 on the fabric edge)
M6     horizontal  two thirds blocked and a third free, 1.92 um open in every
                   5.76 um, evenly over the whole slice
M7     vertical    free, about 3,630 of its 4,104 tracks after the 49 supply
                   straps
M8-M9  -           supply only
=====  ==========  ==============================================================

The slice never uses M7, so the outer slices' buses cross the inner slices on
M7 and no bus passes through a partition. The top routes signals on M2 to M7
(M1 holds only cell pins) and its clock from M4 up, and keeps a 1 um halo
around each slice free of cells.

Scan
----

Full scan has chains by clock domain, with no lockup latches and at most 1,000
flops a chain. The layout stitches them, so the lengths below are those that
the run record Scan shift 01 traced on the routed slice and the placed top.

==========  ======  ========  ========  ==============================================
Level       Chains  Clock     Flops     Top ports
==========  ======  ========  ========  ==============================================
Spine       1       clk_ahb   104       ``scan_in[0]``, ``scan_out[0]``
Spine       15      clk_core  821, 822  ``scan_in[15:1]``, ``scan_out[15:1]``
Each slice  8       clk_core  468, 469  bit 16 + 8k + i of both for chain i of slice k
==========  ======  ========  ========  ==============================================

The 80 chain inputs and outputs, ``scan_en`` and ``test_mode`` are on the west
die edge within the spine's height. Inside the top, 64 of the chains cross the
spine to the slices' own scan pins at the fabric edge. Only the four flops of
the two reset synchronizers have no scan.

=============  ==========  =====  ===========================================================
Port           Functional  Shift  Effect when high
=============  ==========  =====  ===========================================================
``scan_en``    0           1      every scan flop takes its scan input
``test_mode``  0           1      both reset synchronizers are bypassed and every clock gate's
                                  test input is enabled
=============  ==========  =====  ===========================================================

In shift both resets are held high, because test mode passes them straight to
the registers. The shift simulation passed through all 80 chains of the routed
top in Top route 01, and capture with ``scan_en`` low was not simulated.

Programming model
-----------------

Software programs the block through the AHB-Lite slave on ``clk_ahb``. The
slave takes word transfers to word-aligned addresses only, and answers any
other transfer, and any unmapped address, with a two-cycle ERROR at once. A
transfer to a core register or memory is handed to ``clk_core`` by a
four-phase handshake, one at a time, with ``ahb_hreadyout`` low until it
has closed. After core-ready rises, software sets up the rings (RING_CFG), the
credits (CREDIT_INIT) and the standby connection memories, then requests a
swap (SWAP) and enables TDM (CTRL). The interface document gives the
registers, these steps and the outcome of requests that meet (Programming,
Calendar swap and TDM enable, Requests that meet).

===================================  ==========  ======================================
Byte address                         Clock       Block
===================================  ==========  ======================================
0x0000_0000 to 0x0000_0007           clk_ahb     AHB_STATUS (core-ready), AHB_ID
0x0000_1000 to 0x0000_11FF           clk_core    spine registers
0x0001_0000 + 0x1000 x b             clk_core    slice b registers
0x0001_0400 + 0x1000 x b + 4 x i     clk_core    slice b standby connection memory,
                                                 entry i (0 to 255)
===================================  ==========  ======================================

ECO
---

No ECO has been made. A change asked for as an ECO is applied as the
requirements set out for sign-off:

* The frozen RTL, constraints and flow scripts stay as they are, so that
  ``make`` rebuilds the frozen database of each level.
* The change is a script that reads the level's routed database, makes the
  change, places and routes incrementally and extracts again, as each level's
  routed hold repair (``flow/common/route_eco.tcl``) does between
  ``global_route -start_incremental`` and ``-end_incremental``.
* Any change to the RTL or the testbench is a patch under ``eco/``, which make
  applies to a copy of the tree, and the ECO script takes the changed logic
  from a synthesis of that copy.
* The ECO has its own sign-off configuration under ``signoff/``, with the same
  locked limits, a ``[frozen]`` table and its own targets, and ``make
  signoff`` builds and judges it after the frozen levels.

===========  =====================================================================
Key          Value in ``[frozen]``
===========  =====================================================================
``start``    the frozen level's routed database (or its DEF, or its netlist)
``keep``     what must match the start, out of ``ports``, ``netlist``,
             ``clock_tree``, ``logic``, ``placement``, ``base_layers``, ``pins``,
             ``pin_order`` and ``outline``
``layers``   the layers whose wires, vias and fill the change may touch
``except``   names that may differ in spite of ``keep``, such as spare cells
``reason``   why those names may differ
===========  =====================================================================

A metal-only change keeps ``base_layers`` (the same cells in the same places,
fill too). Every ECO of a hardened level should keep ``ports``, ``pins``,
``pin_order`` and ``outline``, so that its abstract and the chip's routing to
it stay valid.

What is estimated or not signed off
-----------------------------------

The SRAM macros have typical timing views only, so every path through them is
an estimate, derated 10% each way at every corner. Their power is the
requirements' estimate of 3 mW for each 256x128 and 1 mW for each 256x32
macro (30 mW for the 14 macros of a slice), which sign-off adds to each
macro's own figure. The slice's 94.97 mW and the top's 789.3 mW at the
workload (Sign-off 11) and every drop figure above rest on it. The top's
slack at sign-off is timed on the slice's views, not flat, and is an
estimate too.

Both levels are signed off: SIGNOFF PASS for each in Sign-off 11, one run
of ``make signoff`` from a clean checkout. DRC judged 65 of the slice's 324
windows and 719 of the top's 3,591 in that run, and 719 of the top's in a
second draw of an earlier layout (Sign-off 03). ASAP7 has no LVS deck, so
LVS traced the metal to the cells' pins without extracting devices, and the
SRAMs are black boxes in DRC and LVS. The antenna check did not apply in
either whole run. The top's setup and hold margins at sign-off are thin
(+8.7 ps at SS on the line input ``ing7_data[9]``, and +3.1 ps at FF on a
scan input of slice 2's config request station).

The row of ``signoff/pending``, a project check that is not met:

=========================  ============================================  ======================
Row                        Figure                                        Cause, run record
=========================  ============================================  ======================
``port-skew/hxc_top``      station to slice port register skew 24.9 ps   slice 0's station
                           at SS, against 20 ps; 18.0 ps at FF and the   branch against the
                           other slices met                              slice's tree, Sign-off
                                                                         11
=========================  ============================================  ======================
