Bench 01: first runs on the integrated RTL
==========================================

The first direct Verilator runs of the whole bench on the integrated RTL
passed 8 of 11 runs. Three failed:

===========  ======================================================================
Run          Failure
===========  ======================================================================
core_reset   8 errors: one cell left in each reprogrammed ring for good
rings        7 errors: the same cause
ahb_reset    8 errors: a transfer started in the first cycle after rst_ahb_n rose
             got OKAY and never reached the slice
===========  ======================================================================

Ring clear. A RING_CFG write that changed base and size and also enabled the
ring was acknowledged by the slice on cycle N, and the ring's first notice
could leave on N + 2 (seen on cycles 15452 and 15454). The occupancy counter
was cleared from the configuration response, which passes the router and the
configuration master and reached the scheduler after that notice, so the
clear wiped the first cell's count. The clear now leaves the slice on its own
outputs beside the notices (``fab_clear_valid``, ``fab_clear_ring``), loaded on
the edge on which the new base and size apply, and passes the same station.

AHB reset release. The slave synchronizes ``rst_ahb_n``, so it stayed in reset
for two ``clk_ahb`` edges after the port rose and ignored an address phase in
those cycles while HREADYOUT was high. HREADYOUT is now gated by the
synchronized reset, so such a transfer waits and is then accepted.

After both fixes all eleven runs ended with BENCH PASS on the direct build.
