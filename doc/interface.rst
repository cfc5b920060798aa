Forssa-HXC interface
====================

This page gives every port and register of both levels, the cycle on which
each port acts, and the outcome wherever two requests can meet on one address
or resource. You can verify the design from the ports with this page alone.

All core-clock times are counted in cycles of ``clk_core`` from T(s), the edge
on which the spine's calendar arbiter issues slot s. Slot s of a frame is
issued at T(s) = T0 + s, and the next frame starts at T0 + 256. A value that
a register loads on edge N is seen at the port during the cycle from N to
N + 1, and an input that a port register samples on edge N must be valid in the
cycle before N.

Parameters
----------

=============  =======  ==========================================================
Name           Value    Meaning
=============  =======  ==========================================================
NUM_SLICES     8        Slices in ``hxc_top`` (accepted 4 to 8). Ports of slices
                        at or above it are kept, inputs unread, outputs tied low.
                        In a build of fewer than eight slices, CREDIT_INIT,
                        CREDIT and OCCUPANCY of absent egresses and banks read 0
                        and ignore writes.
=============  =======  ==========================================================

Top level ports (``hxc_top``)
-----------------------------

The line ports of slice k (k = 0 to 7) reach slice k's line edge through one
port buffer, so their timing is the slice's (see the slice's line ports).

=====================  ====  =======  ================================================
Port                   Dir   Width    Meaning
=====================  ====  =======  ================================================
clk_core               in    1        Core clock, 0.740 ns
clk_ahb                in    1        AHB clock, 2.0 ns or slower, asynchronous to
                                      ``clk_core``
rst_core_n             in    1        Core reset, low active, asynchronous assert
rst_ahb_n              in    1        AHB reset, low active, asynchronous assert
ing<k>_data            in    256      Ingress word of slice k, tag in bits 255:224
ing<k>_valid           in    1        Ingress word valid
ing<k>_ready           out   1        Ingress ready
ing<k>_sof             out   1        Last cycle of the old ingress frame
ing<k>_frame           out   1        Parity of the ingress frame
egr<k>_data            out   256      Egress word of slice k
egr<k>_valid           out   1        Egress word valid
egr<k>_sof             out   1        Output cycle of calendar slot 0
egr<k>_err             out   1        Uncorrectable ECC error in the word
egr<k>_credit          in    1        One pulse returns one cell credit
ahb_hsel               in    1        AHB-Lite slave select
ahb_haddr              in    32       Address
ahb_htrans             in    2        Transfer type
ahb_hwrite             in    1        Write
ahb_hsize              in    3        Size, only 3'b010 (word) is legal
ahb_hwdata             in    32       Write data
ahb_hready             in    1        Bus ready (previous transfer done)
ahb_hrdata             out   32       Read data
ahb_hreadyout          out   1        Slave ready
ahb_hresp              out   1        0 OKAY, 1 ERROR
scan_en                in    1        Scan shift enable
scan_in                in    80       Chain inputs: 0 to 15 spine, 16 + 8k + i slice k
scan_out               out   80       Chain outputs, same numbering
test_mode              in    1        Bypasses the reset synchronizers, enables
                                      every clock gate's test input
=====================  ====  =======  ================================================

Slice ports (``hxc_slice``)
---------------------------

Line edge
~~~~~~~~~

=============  ====  =====  =====================================================
Port           Dir   Width  Meaning
=============  ====  =====  =====================================================
ing_data       in    256    Ingress word, tag in bits 255:224
ing_valid      in    1      Word valid
ing_ready      out   1      Slice accepts a word in this cycle
ing_sof        out   1      High in the cycle from T0 - 1 to T0
ing_frame      out   1      Parity of the ingress frame that starts after ing_sof
egr_data       out   256    Egress word, ECC corrected; free while
                            ``egr_valid`` is low
egr_valid      out   1      Word valid
egr_sof        out   1      High in the cycle from T0 + 10 to T0 + 11
egr_err        out   1      Uncorrectable error in a lane of this word; low
                            while ``egr_valid`` is low
egr_credit     in    1      Credit pulse, one cycle for one credit
=============  ====  =====  =====================================================

A word transfers in a cycle in which both ``ing_valid`` and ``ing_ready`` are
high. ``ing_ready`` is low while the slice is in reset and during the memory
clear that follows it, and high at every other time. Every output of the line
edge comes from a register that drives that port alone, placed beside its
pin. Where the slice's logic needs the same value (``ing_ready`` and
``ing_frame``), it reads a copy of the register.

Fabric edge
~~~~~~~~~~~

Every fabric input is sampled by a register at the slice edge, and every
fabric output comes from one.

================  ====  =====  ===================================================
Port              Dir   Width  Meaning
================  ====  =====  ===================================================
fab_cmd_valid     in    1      Read command, sampled at T(s) + 2
fab_cmd_cell      in    1      1 cell read, 0 TDM read
fab_cmd_page      in    1      TDM page to read
fab_cmd_addr      in    8      TDM source slot, or the ring (egress) in bits 2:0
fab_rd_data       out   288    Read word with check bits, loaded at T(s) + 4
fab_rd_valid      out   1      Read word valid (a cell, or a written TDM slot)
fab_cal_entry     out   17     Calendar entry of slot s, loaded at T(s) - 7
fab_arr_valid     out   1      Arrival notice, loaded on the macro edge of the write
fab_arr_ring      out   3      Ring (egress) that took the cell
fab_clear_valid   out   1      Ring reprogrammed, loaded on the edge on which the
                               new base and size apply
fab_clear_ring    out   3      Ring (egress) whose occupancy counter is cleared
fab_credit        out   1      Credit pulse, one cycle after ``egr_credit``
fab_egr_data      in    288    Egress word with check bits, sampled at T(s) + 9
fab_egr_valid     in    1      Egress word valid
fab_egr_sof       in    1      The word is calendar slot 0's
fab_frame         in    1      Frame marker, sampled at T0 - 10
fab_swap          in    1      Swap calendars at this frame, sampled with fab_frame
fab_tdm_en        in    1      TDM enable for this frame, sampled with fab_frame
fab_cfg_req       in    1      Configuration request, one cycle
fab_cfg_write     in    1      1 write, 0 read
fab_cfg_addr      in    10     Word offset in the slice's window (byte offset / 4)
fab_cfg_wdata     in    32     Write data
fab_cfg_ack       out   1      Response, one cycle
fab_cfg_err       out   1      Response is ERROR
fab_cfg_rdata     out   32     Read data
================  ====  =====  ===================================================

Other slice ports
~~~~~~~~~~~~~~~~~

=============  ====  =====  =====================================================
Port           Dir   Width  Meaning
=============  ====  =====  =====================================================
clk_core       in    1      Core clock
rst_core_n     in    1      Synchronous core reset from the spine's stations
scan_en        in    1      Scan shift enable
scan_in        in    8      Chain inputs
scan_out       out   8      Chain outputs
test_mode      in    1      Test mode
=============  ====  =====  =====================================================

The slice samples ``rst_core_n`` in a register at its edge, and that register
resets the slice's logic. The spine takes its own core reset from the same
register depth, so every core register enters and leaves reset on one edge.

Word formats
------------

Ingress tag
~~~~~~~~~~~

The tag is bits 255:224 of the ingress word and stays in the word through the
bank and the egress. Bits of the tag not listed below are carried unchanged.

=========  ================  ====================================================
Tag bits   Word              Meaning
=========  ================  ====================================================
31         both              1 TDM slot word, 0 cell
7:0        TDM               Slot number within the frame
16         TDM               Frame parity, compared with ``ing_frame``
3:0        cell              Egress number; NUM_SLICES or above is dropped
=========  ================  ====================================================

Stored word
~~~~~~~~~~~

The ingress adds a SEC-DED (72,64) code to each 64-bit lane. The bank and the
fabric carry 288-bit words: lane i data in bits 64i + 63 : 64i, and its eight
check bits in bits 256 + 8i + 7 : 256 + 8i.

The code is a Hsiao code. Each data bit has an 8-bit column: data bits 0 to 55
take the 56 values of weight three in rising order (0x07, 0x0B, 0x0D, 0x0E,
0x13, ...), and data bits 56 to 63 take the eight lowest values of weight five
(0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the XOR of the
data bits whose column has bit j set. The syndrome is the stored check bits
XOR those computed from the stored data. A zero syndrome is a clean lane. A
syndrome equal to a data bit's column, or of weight one (a check bit), is a
single error, and the egress inverts that bit. Any other syndrome is an
uncorrectable error. A lane with an uncorrectable error leaves as stored, with
``egr_err`` high. An all-zero word is valid, so the clear after reset
writes zero.

Within a lane, codeword bit p is data bit p for p below 64 and check bit
p - 64 otherwise.

Connection-memory entry
~~~~~~~~~~~~~~~~~~~~~~~

Each calendar entry is one 32-bit word of a connection memory. Bits 31:17 are
stored and ignored. ``fab_cal_entry`` carries bits 16:0.

=======  ===========================================================================
Bits     Meaning
=======  ===========================================================================
7:0      Source slot (row of the source page)
11:8     Source bank; NUM_SLICES or above makes the entry free and sets CAL_ERROR
15       1 connected, 0 free
16       Parity: bits 16:0 hold an even number of ones, else the entry is free and
         sets CAL_ERROR
=======  ===========================================================================

An all-zero entry is free with good parity. The clear after core reset writes
zero into every entry of both connection memories.

Data flow and timing
--------------------

TDM read pipeline
~~~~~~~~~~~~~~~~~

Every bank-egress pair has the same register count. The word of slot s leaves
the egress output register at T(s) + 10, so the latency from slot issue to the
egress output is 10 cycles for every pair, with or without cell load.

================  ==============================================  ================
Edge              Register                                        Place
================  ==============================================  ================
T - 8             connection memory read of entry s               slice
T - 7             slice calendar register (``fab_cal_entry``)     slice edge
T - 6             calendar station                                spine column
T - 5             arbiter input register                          spine centre
T - 4 to T - 1    entry check, TDM pairs, request register        spine centre
T                 arbiter grant                                   spine centre
T + 1             command station                                 spine column
T + 2             slice command register                          slice edge
T + 3             SRAM access                                     slice macros
T + 4             slice read-data register (``fab_rd_data``)      slice edge
T + 5             data station                                    spine column
T + 6             crossbar input register                         spine centre
T + 7             crossbar output register                        spine centre
T + 8             egress station                                  spine column
T + 9             slice egress input register                     slice edge
T + 10            egress output register, ECC corrected           slice line edge
================  ==============================================  ================

The spine arranges its stages from T - 4 to T - 1 as it needs. Only their sum
is visible at the ports, and the request register of the cell matching is the
one at T - 1.

TDM pages and the ingress frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sub-banks 0 and 1 are pages 0 and 1. In ingress frame f the slice writes TDM
words into page f mod 2 at their slot numbers, while the egresses read page
(f - 1) mod 2. Ingress frame f holds the words that transfer in the cycles from
T0 to T0 + 255 of calendar frame f, and these reach the macros on the edges T0 +
3 to T0 + 258, which are the edges on which calendar frame f reads. So the write
page changes on the same macro edge as the read page.

* ``ing_sof`` is high in the last cycle of the old ingress frame (T0 - 1 to T0).
  ``ing_frame`` changes on the same edge and gives the parity of the frame
  that starts in the next cycle.
* A TDM word is written only if its tag bit 16 equals the parity of the ingress
  frame in which it transfers. Any other TDM word is dropped and counted in
  DROP_LATE.
* A slot can be written more than once in a frame. The last write wins.
* Each page has a written bit for each slot. All 256 bits of a page are cleared
  on the edge on which that page becomes the write page, and a write sets its
  slot's bit. A TDM read of a slot whose bit is clear gives ``fab_rd_valid``
  low, so the egress sends nothing in that slot. A slot whose source stopped is
  therefore never sent again from an old frame.

Cells and rings
~~~~~~~~~~~~~~~

Sub-banks 2 and 3 hold the rings. Ring e (the cells for egress e) has an even
half in sub-bank 2 and an odd half in sub-bank 3, both on rows base to
base + size - 1 of RING_CFG[e]. Each half is a circular buffer. A FIFO of order
bits records which half took each cell, and the ring reads its halves in that
order, so cells of a ring leave in arrival order.

A cell word reaches the macros two edges after the edge on which the port
register samples it. The half is chosen as follows:

1. If a cell read reaches sub-bank 2 or 3 on the same edge, the cell goes to
   the other cell sub-bank's half.
2. Otherwise it goes to the half with fewer cells, the even half on a tie.
3. If the chosen half is full, the cell is dropped and counted in DROP_FULL.

A ring of ``size`` rows therefore holds between ``size`` and 2 x ``size``
cells. A cell whose egress is NUM_SLICES or above is dropped and counted in
DROP_EGRESS. A cell for a disabled ring is dropped and counted in
DROP_DISABLED.

When a cell is written, the slice sends an arrival notice naming the ring on
``fab_arr_valid`` and ``fab_arr_ring``, loaded on the macro edge of the write.
Notices go out in ring order. The spine counts them in 64 occupancy counters,
and grants a cell read of ring (b, e) only while its counter is above zero,
so a read never reaches an unwritten entry. A ring's read pointer moves on the
macro edge of the read.

Bank access rule
~~~~~~~~~~~~~~~~

Outside the clear after reset, the bank takes at most one write and one read on
each edge, always in different sub-banks. A TDM write and a TDM read are in
different pages, and a cell never meets a TDM access.

Calendar, arbiter and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice holds its egress's calendar in two connection memories, active and
standby, and reads entry s of the active one at T(s) - 8. Software writes and
reads only the standby memory.

In slot s the arbiter takes the checked entries of all egresses. A connected
entry of egress e naming bank b is a TDM pair (b, e). If several egresses name
one bank, the lowest egress number wins, each loser sends nothing in that slot
(it is not free for cells either), and the loser's CONFLICT bit is set. An
entry that is free, has bad parity or is connected and names a bank of
NUM_SLICES or above leaves its egress free for cells. Bad parity, and a
connected entry naming a bank of NUM_SLICES or above, set the egress's
CAL_ERROR bit; a free entry with good parity never does.

The scheduler then matches the free egresses with the free banks by a wrapped
wavefront over diagonals. Diagonal d holds the pairs (b, e) with
(e - b) mod 8 = d. Slot s of calendar frame f (frames counted from the end of
core reset) starts from diagonal (s + f) mod 8 and takes the diagonals in
rising order; a pair is granted when it requests and neither its bank nor its
egress is taken yet. Because the start moves one extra step at each frame, every
slot sees all eight starting diagonals in eight frames, whatever the calendar.

Pair (b, e) requests in slot s when bank b and egress e are both free of TDM,
its occupancy counter less its reservation is above zero, and egress e's credit
count less its reservation is above zero. The matching takes two cycles. A
request reserves one count of its ring and one credit of its egress from the
request register (T - 1) until the grant (T). A granted request spends them; an
ungranted one returns them. So a count or a credit is never spent twice, and
no counter goes below zero. A ring's count is reserved once for its request,
and an egress's credit once if the egress has any request in the slot, since
at most one of them can be granted.

Credits
~~~~~~~

Egress e's credit count is zero after core reset, and ``egr_credit`` pulses
are ignored until software writes CREDIT_INIT[e]. That write sets the count
and its ceiling to the written value. The written value pays for the requests
formed from the edge on which the write lands, and a grant whose request was
already in the request register then spends nothing. Each cell granted to
egress e spends one credit, and each pulse returns one, up to the ceiling. TDM words spend no
credit. ``egr_credit`` high in consecutive cycles returns one credit for each
cycle. A pulse and a grant in the same cycle both apply. A count of 32 covers
the round trip from grant to credit. Software writes CREDIT_INIT[e] while
egress e has every credit back. A write during traffic is allowed, but the
count then ignores the cells in flight.

Calendar swap and TDM enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software requests a swap by writing SWAP. The spine sends the swap flag with
the next frame marker, and every slice exchanges active and standby when its
read index wraps to entry 0, at T0 - 8. So every egress changes calendar at
slot 0 of the same frame. SWAP reads 1 from the request until the slices have
switched, at the latest at T0 - 8 of the frame that uses the new calendar.
While it reads 1, a write or read of a connection memory waits
(``ahb_hreadyout`` low) until it clears.

CTRL bit 0 enables TDM in the same way. While TDM is disabled every slice sends
free entries, and every slot is free for cells.

Frame marker
~~~~~~~~~~~~

The spine's frame timer is the only time base. Calendar frame 0 starts (its
T0) 256 cycles after core reset ends, and the timer sends ``fab_frame`` once a
frame, sampled by every slice at T0 - 10, with ``fab_swap`` and
``fab_tdm_en``. Before the first frame marker ``ing_sof`` and ``egr_sof`` stay
low, ``ing_frame`` is 1, and every TDM word is dropped and counted in
DROP_LATE. A slice sends free entries until its clear after reset has ended.

Programming
-----------

AHB-Lite port
~~~~~~~~~~~~~

The port is an AHB-Lite slave on ``clk_ahb``. ``ahb_hready`` is the bus's
HREADY, which for a single slave is ``ahb_hreadyout`` itself. Only word
transfers (``ahb_hsize``
= 3'b010) to word-aligned addresses are accepted. Any other transfer, and any
address not in the map, gets a two-cycle ERROR response at once (first data
phase cycle: HREADYOUT low and HRESP high; second: both high).

AHB reset lasts from the fall of ``rst_ahb_n`` until two ``clk_ahb`` edges
after its rise, and ``ahb_hrdata`` reads 0 from its first ``clk_ahb`` edge.
Outside AHB reset, ``ahb_hrdata`` changes only in a cycle with
``ahb_hreadyout`` high, and holds its value in every cycle with
``ahb_hreadyout`` low. An ERROR response leaves it unchanged.

A transfer to a core register or memory is handed to ``clk_core`` by a
four-phase request and acknowledge with two-flop synchronizers, one transfer at
a time. ``ahb_hreadyout`` is low from the first data phase cycle until the
acknowledge has returned and request and acknowledge are both low again, so a
transfer that the slave has taken raises its request on the next ``clk_ahb``
edge, even when an AHB reset comes in between. The address, data and direction are held in registers that
no reset clears, and the request and the acknowledge synchronizer are cleared
only by the core side's readiness, never by ``rst_ahb_n``.

Core readiness
~~~~~~~~~~~~~~

Core-ready is high when core reset has ended at the end of the reset stations
and the core side has seen the request low through its synchronizer (which core
reset does not clear). It is synchronized into ``clk_ahb`` and reads in
AHB_STATUS bit 0.

* While core-ready is low, a transfer to a core address gets ERROR, a transfer
  in flight is ended with ERROR, and the request is dropped.
* The core starts no transfer while core-ready is low, so a transfer that a
  core reset cut off is never done late.
* The first transfer after core-ready rises is accepted.

Address map
~~~~~~~~~~~

===================================  ==========  =====================================
Byte address                         Clock       Block
===================================  ==========  =====================================
0x0000_0000 to 0x0000_0007           clk_ahb     AHB-side registers
0x0000_1000 to 0x0000_11FF           clk_core    Spine registers (holes are unmapped)
0x0001_0000 + 0x1000 x b             clk_core    Slice b registers, b < NUM_SLICES
0x0001_0400 + 0x1000 x b + 4 x i     clk_core    Slice b standby connection memory,
                                                 entry i (0 to 255)
===================================  ==========  =====================================

Everything else is unmapped, including the windows of slices at or above
NUM_SLICES and the holes inside each register window.

AHB-side registers
~~~~~~~~~~~~~~~~~~

=======  ===========  ====  =========================================================
Offset   Name         Acc   Meaning
=======  ===========  ====  =========================================================
0x000    AHB_STATUS   RO    Bit 0 core-ready
0x004    AHB_ID       RO    0x4858_01NN, NN = NUM_SLICES
=======  ===========  ====  =========================================================

Spine registers (base 0x0000_1000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============  ====  ==================================================
Offset         Name             Acc   Meaning
=============  ===============  ====  ==================================================
0x000          CTRL             RW    Bit 0 TDM enable, applied at a frame as a swap is
0x004          SWAP             RW    Write bit 0 = 1 to request a swap; reads 1 while
                                      it is pending
0x008          STATUS           RO    Bit 0 TDM active, bit 1 active calendar (0 or 1);
                                      changes when the slices switch calendars, on
                                      the edge that starts cycle T0 - 8
0x00C          CONFLICT         W1C   Bit e: egress e lost a bank to a lower egress
0x010          CAL_ERROR        W1C   Bit e: egress e had a bad entry
0x020 + 4e     CREDIT_INIT[e]   RW    Bits 5:0: initial count and ceiling
0x040 + 4e     CREDIT[e]        RO    Bits 5:0: credit count
0x100 + 4n     OCCUPANCY[n]     RO    Bits 9:0: occupancy counter of ring (b, e),
                                      n = 8b + e; counts a grant one edge after
                                      it, and reservations are not subtracted
=============  ===============  ====  ==================================================

Slice registers (base 0x0001_0000 + 0x1000 x b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============  ====  ==================================================
Offset         Name             Acc   Meaning
=============  ===============  ====  ==================================================
0x000          SLICE_STATUS     RO    Bit 0 clear done, bit 1 TDM active, bit 2 active
                                      calendar
0x008          ECC_INJECT       RW    See below
0x010          DROP_LATE        WC    TDM words dropped for a frame parity miss
0x014          DROP_FULL        WC    Cells dropped for a full half
0x018          DROP_EGRESS      WC    Cells dropped for an egress of NUM_SLICES or above
0x01C          DROP_DISABLED    WC    Cells dropped for a disabled ring
0x020          ECC_CORRECTED    WC    Egress words with a corrected lane
0x024          ECC_UNCORRECT    WC    Egress words with an uncorrectable lane
0x040 + 4e     RING_CFG[e]      RW    Bits 7:0 base row, 16:8 size in rows (0 to 256),
                                      31 enable
0x060 + 4e     RING_STATUS[e]   RO    Bits 9:0 cells held, bit 31 empty
0x400 + 4i     CM[i]            RW    Standby connection memory, entry i
=============  ===============  ====  ==================================================

Register bits that the tables do not name read 0 and ignore writes. After core
reset every register reads 0, except RING_STATUS bit 31 (empty) and, once the
clear has ended, SLICE_STATUS bit 0. Counters (WC) are 16
bits, saturate at 0xFFFF, and are cleared by any write.
Reads do not clear them. A clear and an increment in the same cycle leave
zero. Writes to RO registers are
ignored and get OKAY.

ECC_INJECT arms a one-shot error on the next word written into the bank, TDM
or cell. Bit 0 arms it and clears when the word is written. Bit 1 selects a
double error (bits p and p + 1 mod 72 of the codeword) over a single one (bit
p). Bits 3:2 give the lane and bits 10:4 the codeword bit p (0 to 71, data bits
0 to 63 first, then check bits). A position p of 72 or more flips nothing,
single or double.

Ring programming
~~~~~~~~~~~~~~~~

The enable bit of RING_CFG can be written at any time. Disabling a ring drops
and counts new cells, while the scheduler keeps granting reads until the ring
is empty. RING_STATUS bit 31 tells when it is.

A write that changes base or size is accepted only while the ring is disabled
(before the write) and empty, and only if base + size is at most 256. A ring
is empty when it holds no written cell and no accepted cell is on its way to
the bank. The write then resets the ring's pointers and order bits, and the
slice sends ``fab_clear_valid`` with the ring on the edge on which the new
configuration applies. The spine clears the ring's occupancy counter at the
same pipeline depth at which it counts notices. A cell accepted under the new
configuration is written, and noticed, at least one edge later, so the clear
always lands before the first new notice. Any other write that changes base or size gets ERROR and
changes nothing. Rings must not share rows; the outcome of overlapping rings is
undefined.

After core reset every ring is disabled with base 0 and size 0.

Requests that meet
------------------

=================================  ==============================================================
Requests                           Outcome
=================================  ==============================================================
Cell write and cell read, same     The write takes the other half (see Cells and rings).
edge
TDM write and TDM read             Never meet: write and read pages differ on every edge.
Two TDM words for one slot in a    The last write wins.
frame
Calendar read and software access  Never meet: software reaches only the standby memory.
Swap request and connection-       The access waits until the swap is done.
memory access
Two swap requests in one frame     One swap: a SWAP write while a swap is pending merges with it.
Credit pulse and grant, same       Both apply; the ceiling holds after both.
cycle
Notice and grant on one ring,      Both apply.
same cycle
Two TDM entries naming one bank    The lowest egress wins; the other sets CONFLICT and sends
                                   nothing.
Counter clear and increment        The counter reads zero.
RING_CFG base write and a cell     The cell's ring state is taken in the cycle it is decoded; a
for that ring                      cell decoded before the disable is written, so the ring is
                                   then not empty and the base write gets ERROR.
Two AHB transfers                  One at a time; the second waits in its data phase.
AHB reset during a transfer        The transfer finishes in the core and its response is
                                   discarded; ``ahb_hreadyout`` stays low until request and
                                   acknowledge are both low.
Core reset during a transfer       The transfer ends with ERROR and the core does not do it later,
                                   unless the core had already done it, which gives OKAY.
Event and W1C clear of CONFLICT    The bit is set.
or CAL_ERROR, same cycle
CREDIT_INIT write and a pulse or   The written value holds.
grant, same cycle
=================================  ==============================================================

Resets
------

=======================  ==================================================================
Event                    Behaviour
=======================  ==================================================================
Core reset alone         Rings, counters and credits clear, TDM is disabled, the
                         configuration is lost. Inside, the core stays in reset for
                         at least 8 cycles however short the pulse at the port, so
                         that no request still in the stations reaches a slice after
                         its reset. Then both pages and both connection
                         memories are cleared in 256 cycles, during which ``ing_ready`` is
                         low and configuration requests to the slice wait. ``egr_valid``
                         is low. While core-ready is low, AHB transfers to core addresses
                         get ERROR.
AHB reset alone          The slave returns to idle and the core keeps switching. A
                         transfer in flight finishes in the core with its response
                         discarded. ``ahb_hreadyout`` is low while ``rst_ahb_n`` is
                         low and until the slave's synchronized reset ends, two
                         ``clk_ahb`` edges after ``rst_ahb_n`` rises, and, after a
                         transfer that the reset cut off, until request and
                         acknowledge are both low. An address phase that a master
                         starts in the first cycle after the reset waits and is
                         then accepted.
First cycle after a      A transfer is accepted and handled normally. For the AHB port,
reset                    core reset ends when core-ready rises.
=======================  ==================================================================

``test_mode`` bypasses both reset synchronizers. Every other register uses a
synchronous reset or none.

Line ports after core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges in this section are ``clk_core`` rising edges counted from the first
one after ``rst_core_n`` rises, which is edge 1. When ``rst_core_n`` rises well
clear of a clock edge, the release passes these registers:

===========  ===================================================  ===============
Edge         Register                                             Place
===========  ===================================================  ===============
1, 2         core reset synchronizer, first and second stage      spine
3 to 9       hold counter, counting to 7                          spine
10           centre station                                       spine centre
11           column station                                       spine column
12           slice input register (core reset ends)               slice edge
13           memory clear starts, one row of 256 in each cycle    slice
269          clear done (SLICE_STATUS bit 0)                      slice
270          ``ing_ready``, from clear done                       slice line edge
===========  ===================================================  ===============

Calendar frame 0 starts 256 edges after core reset ends, so its T0 is edge
268. The first word that a slice takes is in the cycle that ends on edge 271.

The synchronizer takes the release on edge 1, or on edge 2 when ``rst_core_n``
rises close to edge 1. Each event below can therefore come one edge after its
nominal edge, and never before it. All slices act on the same edge.

===============  ==============================================  =======  ==========
Port             Event                                           Nominal  Window
===============  ==============================================  =======  ==========
``ing_ready``    loads 1                                         270      270 to 271
``ing_valid``    first transfer, with ``ing_valid`` held high    271      271 to 272
``ing_sof``      first loads 1 (T0 - 1 of frame 0)               267      267 to 268
``ing_frame``    loads 0 for frame 0                             267      267 to 268
``egr_sof``      first loads 1 (T0 + 10 of frame 0)              278      278 to 279
===============  ==============================================  =======  ==========

A framer that holds ``ing_valid`` high from the moment ``rst_core_n`` rises
has no word taken before edge 271, and has a word taken at every slice on
edge 272 at the latest. ``egr_valid`` has no fixed first edge, because words
leave only after software has enabled TDM or written CREDIT_INIT.

The reset reaches ``ing_ready`` on the third ``clk_core`` edge after
``rst_core_n`` falls, or on the fourth when the fall is close to an edge. A
pulse that ends earlier still holds the core in reset for the whole count
above, but words can transfer on the edges of the count before ``ing_ready``
is first low, and they are lost with the reset. The window holds from that
edge on.
