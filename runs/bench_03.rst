Bench 03: the main testbench on a four-slice build
===================================================

The main testbench takes ``+slices=N`` (4 to 8, default 8) and then drives and
models only the N present slices, banks and egresses. The port arrays stay
eight wide. It expects ``AHB_ID`` = 0x4858_01NN, drives the inputs of absent
slices from a generator of their own and fails on any absent output that is
not 0 in any ``clk_core`` cycle. ``make small-build`` now runs all twelve
bench runs of the design's list on the four-slice copy of the package, after
the port testbench. Tests that named fixed slices or egresses (slice 6,
egress 7, masks such as 0x7F) take present ones in a smaller build, and the
scheduler's diagonals stay modulo 8 as the interface gives them.

Before this change, four one-line faults of logic that only a smaller build
uses passed ``make small-build`` on 1872fee, and no other target built four
slices. Each fault is now planted under ``tests/faults/`` and listed in the
top's sign-off fault list.

=======================  ===================================  ======================================================
Fault                    What the interface says              First failure, ``make small-build``
=======================  ===================================  ======================================================
absent_credit_one        CREDIT of an absent egress reads 0   ``core_reset``: CREDIT[4] after late credit pulses
                                                              (0x00001050) reads 0x00000001, expected 0x00000000
absent_occupancy_full    OCCUPANCY of an absent pair reads 0  ``workload``: cells fill 0.0% of the free slots,
                                                              below 85% (all twelve runs fail)
ingress_eight_slices     cells for egress 4 to 7 count in     ``collide``: slice 0: DROP_EGRESS=17, expected 31
                         DROP_EGRESS                          (``unmapped`` fails too)
arbiter_eight_banks      an entry naming bank 4 to 7 leaves   ``fairness``: egress 0 filled 832 of 1024 free slots
                         its slot free and sets CAL_ERROR     with backlogged rings
absent_frame_high        absent outputs are tied low          port testbench: absent slice output ing4_frame is
                                                              not 0 (unchanged)
=======================  ===================================  ======================================================

``signoff run signoff/hxc_top.toml --only faults`` passed 6 of 6 items in
45 s.

Results on the correct RTL, seed 1:

=================================  =========================  ==============
Build                              Simulator                  Bench runs
=================================  =========================  ==============
4 slices (``make small-build``)    four-state, 2 threads      12 of 12 pass
5, 6 and 7 slices                  four-state, 2 threads      12 of 12 each
8 slices                           four-state, 2 threads      12 of 12 pass
8 slices, sign-off bench group     sign-off's (Verilator)     16 of 16 items
=================================  =========================  ==============

At eight slices every run keeps its traffic and its checks. Each run's
``FIGURE cycles`` equals that of the unchanged bench in the sign-off bench
group (workload 42,956, core_reset 114,856), and the four-state logs differ
only by a note that gives the build. ``make small-build`` takes 18 s.

Ties that no port can see
-------------------------

Each of these ties of absent slices was changed alone in a scratch copy
(held high, or all ones), and ``make small-build`` still passed: the top's
read data and its valid, the arrival and clear notices, the credit pulses and
the register responses of absent slices, the crossbar's absent inputs and
outputs, the reset stations' absent column resets, the scheduler's credit
charge mark of absent egresses, and the configuration router's decode of
absent slices. The spine never reads the first four, the next three lead
only into slices that are not built, and the last two sit behind the
scheduler's and the AHB slave's own limits. The same probe failed the bench
for the absent calendar entries (three runs), the credit ceiling of absent
egresses (three runs) and the AHB slave's slice count (``unmapped``).

Weaknesses
----------

* At four slices the modulo-8 diagonals give some pairs far more of the free
  slots than others when every ring requests. ``workload`` then drops cells
  for full rings, counted exactly, at a fill of 90.5% against the 85% floor,
  and the core_reset test scales its cell rate and fills its rings before the
  credits come.
* ``collide``'s floor scales with the slice count to 6 x N / 8 cells a cycle,
  and its rates at four slices are 81 to 87% of each egress's limit against
  88% at eight.
* The bench assumes that RING_CFG of an absent egress in a present slice is a
  read-write register and that its RING_STATUS reads empty. The interface
  does not say so, and the design agrees.
* CONFLICT of an absent egress is read as 0 but never provoked, because its
  calendar cannot be written.
* That absent inputs are not read is shown only by every other check passing
  while they are driven at random.
* ``make small-build SMALL_SLICES=N`` works only for N = 4, because the port
  testbench expects four slices. The runs at 5 to 7 were made directly with
  the same simulator options.
* At eight slices the ``rings`` test moves rings 0, 2, 3, 5 and 6 while its
  comment names 0, 3, 5 and 6. That is kept so that the eight-slice runs stay
  as recorded, and a smaller build uses its own rule.
* ``credit_rewrite`` draws its ring with ``$urandom``, so its cycle count
  differs between the two simulators (31,521 against 31,494). This is not
  new.
* The mutant draw still runs at eight slices only.
