Views 03: the hand-off views of commit c214282, read back
=========================================================

``make signoff`` on a clean checkout of commit c214282 (sign-off 11) wrote
the hand-off views of both levels through ``make views``, and ``make
views-check`` then read each one back in a session of its own. All 28
read-backs passed. These are the views of release 1.1.

Views
-----

From ``build/views/MANIFEST`` (``# Hand-off views of commit c214282``),
sizes in bytes and the first 16 digits of each SHA-256 sum:

==============================  ===========  ================
File                            Bytes        SHA-256
==============================  ===========  ================
hxc_slice/hxc_slice.gds          41,547,636  ef9aae83086cfad1
hxc_slice/hxc_slice.lef             195,386  a203aa4f8a096a07
hxc_slice/hxc_slice_slow.lib      3,333,307  7bcbf41662ea9a4f
hxc_slice/hxc_slice_typ.lib       3,408,845  f341785055349419
hxc_slice/hxc_slice_fast.lib      3,379,555  005171f7aa12c05e
hxc_slice/hxc_slice.v             2,758,179  56d4a275348c0104
hxc_slice/hxc_slice_slow.spef    49,719,222  e6c33473da4567d2
hxc_slice/hxc_slice_typ.spef     49,719,222  e6c33473da4567d2
hxc_slice/hxc_slice_fast.spef    49,719,222  e6c33473da4567d2
hxc_slice/hxc_slice.func.sdc        536,326  96df3fa9f59b87fa
hxc_slice/hxc_slice.shift.sdc       536,054  81b30600ce616a41
hxc_top/hxc_top.gds             217,375,458  ecd8de727b22b2ce
hxc_top/hxc_top.lef               1,138,322  6b48295da15d4ba4
hxc_top/hxc_top_slow.lib         11,317,195  579b33c510711e86
hxc_top/hxc_top_typ.lib          11,446,623  00f6e18cc702a982
hxc_top/hxc_top_fast.lib         11,544,508  60c27305804ec05a
hxc_top/hxc_top.v                11,236,223  fdd57fa1e38b7aa0
hxc_top/hxc_top_slow.spef       220,600,789  638f299b8d0608da
hxc_top/hxc_top_typ.spef        220,600,789  638f299b8d0608da
hxc_top/hxc_top_fast.spef       220,600,789  638f299b8d0608da
hxc_top/hxc_top.func.sdc          2,176,401  ef685a68972dce5a
hxc_top/hxc_top.shift.sdc         2,190,352  f8ea15cfcf655b0f
==============================  ===========  ================

The three parasitics files of a level are equal, because ASAP7 has one set
of extraction rules. The netlists are those that sign-off 11 judged and
that its latency check on the final netlists simulated (``runs/tdm_latency_02.rst``
gives the same leading digits of their sums).

Read-back
---------

From ``make views-check`` (``build/views/logs/check.txt``):

.. code-block:: text

   hxc_slice  lef  hxc_slice.lef  ok  0 s  262.71 x 112.32 um, 1237 signal and 2 supply pins
   hxc_slice  gds  hxc_slice.gds  ok  2 s  267 cells placed
   hxc_slice  liberty slow  hxc_slice_slow.lib  ok  1 s  8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   hxc_slice  liberty typ  hxc_slice_typ.lib  ok  1 s  8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   hxc_slice  liberty fast  hxc_slice_fast.lib  ok  1 s  8 instances in hxc_top, 2472 arcs, no arc at unread input fab_egr_sof
   hxc_slice  spef slow  hxc_slice_slow.spef  ok  1 s  24916 nets, 207 drivers without loads unannotated
   hxc_slice  spef typ  hxc_slice_typ.spef  ok  1 s  24916 nets, 207 drivers without loads unannotated
   hxc_slice  spef fast  hxc_slice_fast.spef  ok  1 s  24916 nets, 207 drivers without loads unannotated
   hxc_slice  sdc func slow  hxc_slice.func.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_slice  sdc func typ  hxc_slice.func.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_slice  sdc func fast  hxc_slice.func.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_slice  sdc shift slow  hxc_slice.shift.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_slice  sdc shift typ  hxc_slice.shift.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_slice  sdc shift fast  hxc_slice.shift.sdc  ok  1 s  1 clocks, check_setup clean
   hxc_top  lef  hxc_top.lef  ok  0 s  567.378 x 623.16 um, 4432 signal and 2 supply pins
   hxc_top  gds  hxc_top.gds  ok  8 s  248 cells placed, 8 hxc_slice
   hxc_top  liberty slow  hxc_top_slow.lib  ok  0 s  1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   hxc_top  liberty typ  hxc_top_typ.lib  ok  0 s  1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   hxc_top  liberty fast  hxc_top_fast.lib  ok  0 s  1 instances in hxc_top_holder, 8782 arcs, no arc at unread input ahb_htrans[0]
   hxc_top  spef slow  hxc_top_slow.spef  ok  1 s  103453 nets, 49 drivers without loads unannotated
   hxc_top  spef typ  hxc_top_typ.spef  ok  2 s  103453 nets, 49 drivers without loads unannotated
   hxc_top  spef fast  hxc_top_fast.spef  ok  1 s  103453 nets, 49 drivers without loads unannotated
   hxc_top  sdc func slow  hxc_top.func.sdc  ok  2 s  2 clocks, check_setup: 6 lines
   hxc_top  sdc func typ  hxc_top.func.sdc  ok  2 s  2 clocks, check_setup: 6 lines
   hxc_top  sdc func fast  hxc_top.func.sdc  ok  2 s  2 clocks, check_setup: 6 lines
   hxc_top  sdc shift slow  hxc_top.shift.sdc  ok  1 s  2 clocks, check_setup: 1 lines
   hxc_top  sdc shift typ  hxc_top.shift.sdc  ok  1 s  2 clocks, check_setup: 1 lines
   hxc_top  sdc shift fast  hxc_top.shift.sdc  ok  1 s  2 clocks, check_setup: 1 lines

The six ``check_setup`` lines of the top's functional SDC are warnings, which
the check notes and does not judge: the slices' tied ``scan_en`` and
``test_mode`` pins, ``rst_ahb_n`` and ``rst_core_n`` without an input delay
(timed by ``set_max_delay`` alone), and the unread ``ahb_htrans[0]``. The
check's failure on a folder of planted faults is in views 01.

Not checked
-----------

The values inside the Liberty arcs, DRC and LVS of the view GDS (sign-off
judged the same GDS), and whether each SDC view times alike to its source
constraints were not checked here.
