Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second review
of the plan and the requirements added four cases, listed after the first
seventeen. The top's clock distribution, designed later from the floorplan,
had a review of its own before it was built (Top clock review). The tables
keep each failing case, its severity, the fix that the plan and the
specification took, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A cell write buffer wrote the oldest entry for each free sub-bank, so
       cell k + 1 of a ring could be written, and noticed, before cell k. The
       grant for cell k then read last lap's word with clean ECC.
     - serious
     - No buffer. Each ring has an even and an odd half with order bits, each
       cell is written on arrival into the half that the concurrent read does
       not use, and notices go out in ring order.
     - Bench run ``test=collide``; slice assertion that a read never passes
       the write position of its half, and that no notice is sent for a
       dropped cell.
   * - 2
     - A TDM write and buffered cell writes to both cell sub-banks made three
       writes in one cycle against one write port.
     - moderate
     - As for 1: at most one write a cycle.
     - Slice assertion: at most one write and one read per macro edge, in
       different sub-banks.
   * - 3
     - With a pipelined matching, slot t + 1 formed its requests before slot
       t's grant had taken the last credit, so both slots granted and the
       credit went to -1. A ring with one cell was read twice the same way.
     - serious
     - A request reserves one ring count and one egress credit from the
       request register to the grant, and returns them if not granted.
     - Bench run ``test=credits`` (single cells and single credits over
       consecutive free slots); scheduler assertions that no occupancy or
       credit counter underflows.
   * - 4
     - A swap that rode the frame marker took effect about 10 slots into the
       frame, so moved connections were sent twice or lost.
     - moderate
     - The swap flag reaches every slice before its read of entry 0, each
       slice switches at its read-index wrap, TDM enable works the same way,
       and connection-memory accesses wait while a swap is pending.
     - Bench run ``test=swap`` (connections moved across slots 0 to 15,
       every TDM word of the frames around the swap checked).
   * - 5
     - The write page could change one cycle before or after the read page,
       so a write and a read met in one page; a framer that started on an odd
       frame wrote into the page being read.
     - moderate
     - ``ing_sof`` is timed to the macro edge of the page change,
       ``ing_frame`` gives the parity, the read command carries its page, and
       a word of the wrong parity is dropped and counted.
     - Bench run ``test=page_edge`` (slot 0 and slot 255 cross-mapped, late
       and early words); slice assertion that no TDM write and TDM read meet
       in one sub-bank.
   * - 6
     - An AHB reset inside the handshake cleared the held address and data,
       so the core wrote zero to address zero; a new transfer could complete
       on the abandoned transfer's acknowledge.
     - serious
     - The held address, data and direction have no reset, the request and
       the acknowledge synchronizer are not cleared by ``rst_ahb_n``, a
       transfer in flight finishes with its response discarded, and
       ``ahb_hreadyout`` stays low until request and acknowledge are both low.
     - Bench run ``test=ahb_reset`` (AHB reset in each AHB cycle of a write
       and of a read under traffic, then every register read back), and
       ``ahb_reset_cut`` (a reset while a write waits for a swap, and in a
       write's first data phase cycle).
   * - 7
     - A ring reprogrammed while it held cells kept its spine count, so
       grants read unwritten words at the new base.
     - moderate
     - Base and size are accepted only while the ring is disabled and empty
       (ERROR otherwise), the write clears the spine count, and sizes are
       whole rows in both halves.
     - Bench run ``test=rings``.
   * - 8
     - After a core reset alone the credit counter restarted at 32 while the
       downstream still held cells, so it could be overrun.
     - moderate
     - The count starts at zero, pulses are ignored until software writes the
       initial count, and the count saturates at it.
     - Bench run ``test=core_reset`` (cells outstanding downstream, overrun
       checked by the downstream model).
   * - 9
     - With fewer than eight slices, an access to a missing slice waited for
       an acknowledge that never came.
     - moderate
     - An unmapped address gets ERROR at once, a calendar entry naming a
       missing bank is free and flagged, and a cell for a missing egress is
       dropped and counted.
     - Bench run ``test=unmapped``.
   * - 10
     - The AHB side learned late that core reset had ended, so the first
       access after it got ERROR.
     - moderate
     - A core-ready level from the end of the reset stations, synchronized
       into ``clk_ahb``, defines the end of core reset at the AHB port.
     - Bench run ``test=core_reset`` (an access in the first AHB cycle after
       core-ready rises, and one just before it).
   * - 11
     - The spine entered reset two cycles before the slices, so two accepted
       cells were lost without a count.
     - minor
     - The spine's core logic takes its reset from the same station depth as
       the slices.
     - Bench run ``test=core_reset``, which accounts for every accepted word.
   * - 12
     - Unwritten page words decoded as uncorrectable, so ``egr_err`` fired on
       a healthy link and went unknown in four-state simulation.
     - minor
     - After core reset the slice clears both pages with valid zero words and
       marks every calendar entry free, in 256 cycles.
     - Four-state reset simulation (``make reset-x``); no ``egr_err`` in any
       bench run without injection.
   * - 13
     - The crossbar's wire count was half the real figure, so each face of a
       90 um spine was near 80% full before local wiring.
     - moderate
     - The spine is 120 um tall, and the bus plan counts the demand on each
       face.
     - The top's global-route congestion per face, recorded in runs/ before
       the outline is frozen.
   * - 14
     - The reserved third of M6 sat over the macro pin channels, which then
       had too few tracks for one macro's pins.
     - moderate
     - The slice is first sized at 260 x 128 um, and the reserved third is
       spread evenly over the whole slice.
     - The slice's global route with the M6 blockage in place, and the
       floorplan check of the reserved share (``make check-floorplan``).
   * - 15
     - The IR-drop split gave the top too little, because the top carries the
       whole die's current and a bump modelled as one point overstates the
       drop.
     - moderate
     - 0.5% for each slice, 2.5% for the top, with an area array of bumps at
       50 um per rail modelled as 16 um pads.
     - The sign-off ``ir`` check at both levels.
   * - 16
     - With 50 ps of skew, about 1,300 bits of the inner-row hops missed hold
       by 19 ps at the fast corner.
     - minor
     - Skew between a station and the slice port registers is held to 20 ps.
     - Flat hold timing across both levels at the fast corner, and the
       project's skew measurement. On the first routed top the skew reached
       34.7 ps at the slow corner, over the budget at four slices, and hold
       met (+3.1 ps) only with the hold buffers that the routed repair puts
       on the fabric nets (top route 01).
   * - 17
     - The ECC stage closes only when the egress data pins lie within about
       120 um of the line edge.
     - minor
     - The egress data pins sit at the west end of the fabric edge.
     - Placed timing of that stage at the slow corner, and the floorplan
       check of the pin positions.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The priority start advanced once per slot with period 8, and the
       256-slot calendar is a multiple of 8, so each slot always saw the same
       start. With every odd slot TDM, a flow that wins only at odd starts was
       never granted and its ring dropped every cell.
     - serious
     - The start diagonal of slot s in frame f is (s + f) mod 8, so every slot
       sees all eight starts over eight frames.
     - Bench run ``test=fairness`` (the calendar and traffic of the case);
       model test of the same case.
   * - 19
     - A core reset of three cycles let the core see the old request high
       after reset, run the aborted write, and acknowledge it against the next
       write, which then completed with OKAY but was never done.
     - serious
     - Core-ready stays low after core reset until the core has seen the
       request low through a synchronizer that core reset does not clear, the
       core starts no transfer while core-ready is low, and the AHB side drops
       the request whenever core-ready is low.
     - Bench run ``test=core_reset`` (a three-cycle core reset during a
       connection-memory write, then a second write).
   * - 20
     - A TDM slot whose source stopped kept its two-frame-old word in the
       page, which the egress sent again with valid, correct ECC and the right
       frame parity.
     - moderate
     - Each page has a written bit for each slot, cleared when the page
       becomes the write page. A read of an unwritten slot gives no valid
       word.
     - Bench run ``test=page_edge`` (one framer a frame out of step, so its
       words miss a frame and its slots must stay silent); every run's
       scoreboard expects no word from an unwritten slot.
   * - 21
     - The plan did not say what disabling a ring stops, so a ring that held
       cells when disabled could stay non-empty for good, and every resize
       then got ERROR.
     - moderate
     - Disabling a ring drops and counts new cells while the scheduler keeps
       granting reads until it is empty. RING_STATUS shows when it is.
     - Bench run ``test=rings`` (a disabled ring drains, RING_STATUS shows it
       empty, and the resize is then accepted).

Top clock review
----------------

The design of the top's ``clk_core`` tree in the specification (Clocks, Top
tree and Branches and their balance) was reviewed before it was built, by a
reviewer who had no part in it and was given the requirements and the
specification's clock and floorplan sections. The reviewer worked cases from
the kit's Liberty tables and the layers' resistance and capacitance, ran no
flow, and found eight faults.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The balance runs after the tree on estimated wires, single width on
       M5, and is never redone. Routed at double width on M7, an outer
       slice's 124 um of extra leaf wire takes about 8 ps where the estimate
       gives 26, so its stations would land about 18 ps after its port
       registers.
     - serious
     - After detailed routing, on the extracted wires, the pin drivers,
       leaves, delay lines and trims are sized again
       (``clock_rebalance.tcl``), and each slice pin has a driver beside it,
       so that the long leaf wire no longer sets the pin's slew.
     - ``make port-skew`` at SS and FF on the routed top, builds C to I of
       top clock 01.
   * - 2
     - The 20 ps budget does not close. Half a station subtree's bound, half
       the port registers' spread, the balance tolerance and the partner
       offset add to about 19 ps before routing, and a trim that can only
       add a whole buffer (17 ps at least at SS) leaves up to 8.5 ps.
     - serious
     - Trims go ahead of the leaf, so the pin and its stations share them.
       Every group gets a trim of its own, and the routed sizing can speed
       or slow each. The target is the port registers' own mean, not the
       slice's whole tree. Open: the check misses by up to 1.4 ps on three
       of sixteen slice and corner cases.
     - ``make port-skew`` (top clock 01, build G).
   * - 3
     - A line port counts from the spine register nearest the mean arrival,
       which shares only the root and repeater with a slice's line registers.
       The derate on the rest, about 40 ps at SS, takes about 30 ps of clock
       reconvergence credit from ``egr6_data[213]``.
     - serious
     - Open. The line ports are measured flat at SS and FF in both modes.
       No port budget moves at one level alone.
     - ``make flat-timing`` (top clock 01).
   * - 4
     - Only SS is balanced. Light buffers run at 0.55 to 0.67 of their SS
       delay at FF by threshold, the slices' trees at 0.61, so a station
       line lands up to 10 ps off at FF.
     - moderate
     - Delay lines and trims use RVT and LVT clock buffers, as the slices'
       trees do, and the routed sizing may also take SLVT. It holds FF to
       within 8 ps of its target before SS gives way, since a station
       branch falls to 0.50 of its SS delay at FF and the slice's tree to
       0.565.
     - ``make port-skew-ff`` (top clock 01, builds F to H).
   * - 5
     - The derate on unshared clock paths is not in the budgets: 26 ps of
       setup at SS and 16 ps of hold at FF between a station and its slice,
       41 and 25 ps between the spine and a station.
     - moderate
     - Open. Measured by the sign-off's slack groups and ``make
       bus-timing``.
     - Top sign-off slack (top clock 01).
   * - 6
     - Scan chains stitched by location cross from the spine branch to the
       station branches without lockup latches, and each hop needs about 33
       ps of hold at FF.
     - moderate
     - The flow's hold repair sees the shift paths (``scan_en`` free in the
       flow's constraints), and the shift mode is timed at sign-off.
     - Sign-off shift-mode hold at FF (top clock 01).
   * - 7
     - The reset's last register before each slice
       (``column_rst_n[k]``) was sorted by hierarchy into the spine branch,
       and the skew check covers only ``fab_*``.
     - minor
     - ``clock_trunk.tcl`` puts each ``column_rst_n[k]`` on station branch k
       (``CLOCK_RESET_STATIONS``).
     - The trunk script's branch counts (46 registers on each station
       branch).
   * - 8
     - The station target was taken from the timing view, which gives the
       least and greatest clock tree path over every register of the slice
       (195 and 243 ps at 20 ps slew), not the port registers' 230.6 ps.
     - minor
     - The slice's abstract step writes the port registers' mean clock
       arrival beside each view (``hxc_slice_<corner>.clock``), and the top
       adds the view's own change of clock tree path with the pin's slew.
     - ``clock_balance.tcl`` stops when the file is missing; the abstract
       step stops when it finds no port register.

The reviewer found no fault in the slice pins at FF on routed wires, the far
stations of a slice beyond what the table lists, the AHB handshake (both
sides of each crossing are launched on ``clk_ahb`` and captured on
``clk_core``, so the tree's latency cancels), an idle gated group (static
timing and the mean-arrival balance do not depend on the gate's state), the
trunk stages' loads (about 31 fF each), the room for delay lines, the M7
tracks over an inner slice (3,630 free against 717 used) and the TDM latency,
which the tree does not change.
