Views 01: the hand-off views of commit d6b6578, read back
=========================================================

``make signoff`` on a clean checkout of commit d6b6578 (sign-off 05) wrote
the hand-off views of both levels through ``make views``, and ``make
views-check`` then read each one back in a session of its own (in 1 min 53
s on two threads). All 28 read-backs passed.

Views
-----

From ``build/views/MANIFEST`` (``# Hand-off views of commit d6b6578``),
sizes in bytes and the first 16 digits of each SHA-256 sum:

==============================  ===========  ================
File                            Bytes        SHA-256
==============================  ===========  ================
hxc_slice/hxc_slice.gds         39,055,676   acb86d6f1b759365
hxc_slice/hxc_slice.lef         194,251      c1c32ecb4b8b50c6
hxc_slice/hxc_slice_slow.lib    3,216,623    70972e2f09b63a28
hxc_slice/hxc_slice_typ.lib     3,274,501    8d9bb156fbccc158
hxc_slice/hxc_slice_fast.lib    3,346,877    d6d22e110aff554a
hxc_slice/hxc_slice.v           2,692,506    238e083cca9e231b
hxc_slice/hxc_slice_slow.spef   45,779,318   f1debbf14ceda5ed
hxc_slice/hxc_slice_typ.spef    45,779,318   f1debbf14ceda5ed
hxc_slice/hxc_slice_fast.spef   45,779,318   f1debbf14ceda5ed
hxc_slice/hxc_slice.func.sdc    546,198      f401ddfb832ef28a
hxc_slice/hxc_slice.shift.sdc   545,926      b6f5718d4c6b906f
hxc_top/hxc_top.gds             213,751,850  b6db4a6324dfc217
hxc_top/hxc_top.lef             1,129,968    ccd4a7232c0ab924
hxc_top/hxc_top_slow.lib        11,537,157   69b4c8494d9b177d
hxc_top/hxc_top_typ.lib         11,488,022   0c395115046fec84
hxc_top/hxc_top_fast.lib        11,731,308   d50e3919b53af446
hxc_top/hxc_top.v               11,289,284   868aa99ec23b12b6
hxc_top/hxc_top_slow.spef       215,460,002  d89583540152386d
hxc_top/hxc_top_typ.spef        215,460,002  d89583540152386d
hxc_top/hxc_top_fast.spef       215,460,002  d89583540152386d
hxc_top/hxc_top.func.sdc        2,027,289    fc5979387d0b2713
hxc_top/hxc_top.shift.sdc       2,040,280    7f4b7d3b5d8ddb86
==============================  ===========  ================

The three parasitics files of a level are equal, because ASAP7 has one set
of extraction rules. The netlists are those that sign-off 05 judged and
that TDM latency 02 simulated.

Read-back
---------

From ``make views-check``:

.. code-block:: text

   views-check: hxc_slice lef hxc_slice.lef: ok (0 s) 262.71 x 112.32 um, 1237 signal and 2 supply pins
   views-check: hxc_slice gds hxc_slice.gds: ok (4 s) 238 cells placed
   views-check: hxc_slice liberty slow hxc_slice_slow.lib: ok (2 s) 8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   views-check: hxc_slice spef slow hxc_slice_slow.spef: ok (2 s) 24404 nets, 198 drivers without loads unannotated
   views-check: hxc_slice sdc func slow hxc_slice.func.sdc: ok (2 s) 1 clocks, check_setup clean
   views-check: hxc_top lef hxc_top.lef: ok (0 s) 567.378 x 623.16 um, 4432 signal and 2 supply pins
   views-check: hxc_top gds hxc_top.gds: ok (22 s) 257 cells placed, 8 hxc_slice
   views-check: hxc_top liberty slow hxc_top_slow.lib: ok (1 s) 1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   views-check: hxc_top spef slow hxc_top_slow.spef: ok (5 s) 104954 nets, 56 drivers without loads unannotated
   views-check: hxc_top sdc func slow hxc_top.func.sdc: ok (5 s) 2 clocks, check_setup: 7 lines
   views-check: hxc_top sdc shift slow hxc_top.shift.sdc: ok (5 s) 2 clocks, check_setup: 1 lines
   views-check: 28 passed, 0 failed

The typical and fast corners read alike. The unannotated drivers have no
load (the full adders' unused ``CON`` outputs). The top's ``check_setup``
lines name ``rst_core_n`` and ``rst_ahb_n``, which have no input delay
because a ``set_max_delay`` bounds them, and ``ahb_htrans[0]``, which the
AHB-Lite slave does not read. They are reported, not judged.

On the views of an earlier build, the check was seen to fail on a folder
with six planted faults (a truncated
Liberty view, a LEF without one pin, a truncated and a missing SPEF, an SDC
that names a missing port, and the slice's GDS standing in for the top's):
14 of 28 read-backs failed, each naming its fault.

Not checked
-----------

The values inside the Liberty arcs, DRC and LVS of the view GDS (sign-off
judged the same GDS), and whether each SDC view times alike to its source
constraints were not checked here.
