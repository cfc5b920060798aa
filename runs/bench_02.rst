Bench 02: CREDIT_INIT under traffic, AHB reset cuts, ECC_INJECT past the codeword
==================================================================================

Three bench tests were added for three faults of the RTL, and run on the RTL
before and after its mend (commit 4f3c86d). The bench allows twelve runs, so
they share the twelfth: ``+test`` takes a comma-separated list, and each test
starts from its own power-up.

==============  ==========================================================  ==========================
Test            Failure before the mend (RTL of c3e31ca)                     After (4f3c86d)
==============  ==========================================================  ==========================
credit_rewrite  RTL assertion "egress 1 granted without credit"; CREDIT[1]   passes, seeds 1 to 5
                reads 46 right after CREDIT_INIT[1] = 1; 63 cells leave
                after that write with no credit returned, at most 3 allowed
ahb_reset_cut   ``ahb_hreadyout`` high 200 cycles before the slices switch,  passes, seeds 1 to 5
                with the cut write still waiting; CREDIT_INIT[6] keeps its
                old value after a reset cuts its write; all seven writes
                cut in their first data phase cycle are lost
ecc_position    ECC_CORRECTED[5] goes from 0 to 1 on a double error at       passes, seeds 1 to 5
                bit 127 of lane 3
==============  ==========================================================  ==========================

On the mended RTL every CREDIT_INIT write of 1 or 0 read CREDIT 0 with no
cell after its OKAY, and ``ahb_hreadyout`` rose 24 to 29 cycles after the
switch. The sign-off bench group on commit 44fa5da passed 16 of 16 items
(262 s). The three tests took 0.2 to 0.5 s each on the sign-off's simulator.

The bench's ``core_reset`` test assumed that the second of two back-to-back
writes was taken while the first one's handshake was still open. It failed on
the mended RTL at 6 of 27 reset offsets, where the second write was done,
with OKAY, before the reset or after core-ready rose. Its check now follows
Requests that meet: a write with ERROR reads 0, one with OKAY reads 0 or its
value. 21 of 27 second writes still end with ERROR.

Weaknesses
----------

* The bench cannot see an RTL ``$error`` by itself. The sign-off's simulator
  stops at the first one, so the run fails; the team's simulator exits 1 but
  can still print BENCH PASS. ``credit_rewrite`` also fails on its own checks.
* Because of that stop, on the old RTL the shared run ends inside
  ``credit_rewrite``, and the other two tests' failures show only when they
  run alone.
* The bound of the written value plus two cells after the OKAY is loose: the
  OKAY comes over 10 cycles after the write lands, so one or two extra grants
  would pass it. A wrap of the count is still caught by the CREDIT reads.
* The phase that alternates CREDIT_INIT between 8 and 1 does not fail on the
  old RTL, because the count is never high when the write lands. The phases
  with the pulses held are the ones that catch the fault.
* Case B's reset falls 1.1 ns into the first data phase cycle, not at its
  middle, to keep clear of the bench master's HWDATA change.
* Only cells are tested for ECC_INJECT, no TDM words. On the old RTL only
  bit 127 with a double error fails; positions 72 to 126 already flipped
  nothing.
* The sign-off runs seed 1 only, so the tests' random choices vary only in
  direct runs.
