Views 02: the hand-off views of commit 443a81e, read back
=========================================================

``make signoff`` on a clean checkout of commit 443a81e (sign-off 06) wrote
the hand-off views of both levels through ``make views``, and ``make
views-check`` then read each one back in a session of its own, on two
threads. All 28 read-backs passed.

Views
-----

From ``build/views/MANIFEST`` (``# Hand-off views of commit 443a81e``),
sizes in bytes and the first 16 digits of each SHA-256 sum:

==============================  ===========  ================
File                            Bytes        SHA-256
==============================  ===========  ================
hxc_slice/hxc_slice.gds         39,746,186   ee4c6dbf4e441667
hxc_slice/hxc_slice.lef         194,212      a751efb2ca355752
hxc_slice/hxc_slice_slow.lib    3,184,082    8fb1c2f20a9ae577
hxc_slice/hxc_slice_typ.lib     3,250,665    e97421198bfd0cbc
hxc_slice/hxc_slice_fast.lib    3,239,336    1c65916a1343e7d1
hxc_slice/hxc_slice.v           2,747,963    eb05888725db160a
hxc_slice/hxc_slice_slow.spef   46,574,387   d516a9b0bb2a6c52
hxc_slice/hxc_slice_typ.spef    46,574,387   d516a9b0bb2a6c52
hxc_slice/hxc_slice_fast.spef   46,574,387   d516a9b0bb2a6c52
hxc_slice/hxc_slice.func.sdc    546,198      be248fbff349ff47
hxc_slice/hxc_slice.shift.sdc   545,926      f685f32108415293
hxc_top/hxc_top.gds             221,788,548  0af6a0f6db12ffec
hxc_top/hxc_top.lef             1,131,917    195ffb8f11933b6b
hxc_top/hxc_top_slow.lib        11,548,432   8cdffaf8999423ca
hxc_top/hxc_top_typ.lib         11,485,089   a3e6ef865f09b086
hxc_top/hxc_top_fast.lib        11,469,895   5479401a51f0bba8
hxc_top/hxc_top.v               11,613,166   c126b48cd28f76f8
hxc_top/hxc_top_slow.spef       226,684,193  790633849c8bc721
hxc_top/hxc_top_typ.spef        226,684,193  790633849c8bc721
hxc_top/hxc_top_fast.spef       226,684,193  790633849c8bc721
hxc_top/hxc_top.func.sdc        2,155,029    35a748c0926bbfa5
hxc_top/hxc_top.shift.sdc       2,167,220    1ab15f9fdea4a46e
==============================  ===========  ================

The three parasitics files of a level are equal, because ASAP7 has one set
of extraction rules. The netlists are those that sign-off 06 judged and
that its latency check on the final netlists simulated.

Read-back
---------

From ``make views-check``:

.. code-block:: text

   views-check: hxc_slice: 1237 port bits in the netlist view
   views-check: hxc_slice lef hxc_slice.lef: ok (0 s) 262.71 x 112.32 um, 1237 signal and 2 supply pins
   views-check: hxc_slice gds hxc_slice.gds: ok (3 s) 249 cells placed
   views-check: hxc_slice liberty slow hxc_slice_slow.lib: ok (1 s) 8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   views-check: hxc_slice liberty typ hxc_slice_typ.lib: ok (1 s) 8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   views-check: hxc_slice liberty fast hxc_slice_fast.lib: ok (1 s) 8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   views-check: hxc_slice spef slow hxc_slice_slow.spef: ok (1 s) 25130 nets, 198 drivers without loads unannotated
   views-check: hxc_slice spef typ hxc_slice_typ.spef: ok (1 s) 25130 nets, 198 drivers without loads unannotated
   views-check: hxc_slice spef fast hxc_slice_fast.spef: ok (1 s) 25130 nets, 198 drivers without loads unannotated
   views-check: hxc_slice sdc func slow hxc_slice.func.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_slice sdc func typ hxc_slice.func.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_slice sdc func fast hxc_slice.func.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_slice sdc shift slow hxc_slice.shift.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_slice sdc shift typ hxc_slice.shift.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_slice sdc shift fast hxc_slice.shift.sdc: ok (1 s) 1 clocks, check_setup clean
   views-check: hxc_top: 4432 port bits in the netlist view
   views-check: hxc_top lef hxc_top.lef: ok (0 s) 567.378 x 623.16 um, 4432 signal and 2 supply pins
   views-check: hxc_top gds hxc_top.gds: ok (20 s) 235 cells placed, 8 hxc_slice
   views-check: hxc_top liberty slow hxc_top_slow.lib: ok (1 s) 1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   views-check: hxc_top liberty typ hxc_top_typ.lib: ok (0 s) 1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   views-check: hxc_top liberty fast hxc_top_fast.lib: ok (0 s) 1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   views-check: hxc_top spef slow hxc_top_slow.spef: ok (3 s) 108855 nets, 66 drivers without loads unannotated
   views-check: hxc_top spef typ hxc_top_typ.spef: ok (3 s) 108855 nets, 66 drivers without loads unannotated
   views-check: hxc_top spef fast hxc_top_fast.spef: ok (3 s) 108855 nets, 66 drivers without loads unannotated
   views-check: hxc_top sdc func slow hxc_top.func.sdc: ok (3 s) 2 clocks, check_setup: 7 lines
   views-check: hxc_top sdc func typ hxc_top.func.sdc: ok (3 s) 2 clocks, check_setup: 7 lines
   views-check: hxc_top sdc func fast hxc_top.func.sdc: ok (2 s) 2 clocks, check_setup: 7 lines
   views-check: hxc_top sdc shift slow hxc_top.shift.sdc: ok (2 s) 2 clocks, check_setup: 1 lines
   views-check: hxc_top sdc shift typ hxc_top.shift.sdc: ok (2 s) 2 clocks, check_setup: 1 lines
   views-check: hxc_top sdc shift fast hxc_top.shift.sdc: ok (2 s) 2 clocks, check_setup: 1 lines
   views-check: table in build/views/logs/check.txt
   views-check: 28 passed, 0 failed

The check's failure on a folder of planted faults is in views 01.

Not checked
-----------

The values inside the Liberty arcs, DRC and LVS of the view GDS (sign-off
judged the same GDS), and whether each SDC view times alike to its source
constraints were not checked here.
