Sign-off slice 01: first whole run on the routed slice
======================================================

``signoff run signoff/hxc_slice.toml`` ran whole on the routed slice of
commit 80f6340 (the same layout that the later commits rebuild, with
final worst setup slack +25.09 ps in the flow's report both times). The
verdict was SIGNOFF FAIL, but every failure but three was a row of
``signoff/pending`` that no longer failed ("nothing fails under the pending
row"). The three real items were fixed after the run:

* ``structure``: ``fab_egr_sof`` is read by no logic. It is now listed, with
  its reason, in ``signoff/hxc_slice.toml``.
* ``sdc``: the shift mode gave the line ports 350 ps, not the 360 ps of the
  sign-off budget (commit af7e75d).
* ``gatesim``: all 22 gate-level runs failed in the first cycles, before the
  power-up reset reached the slices. After the testbench change of commit
  34c592f, ``--only gatesim,bench`` passed all 22 (run slice_gatesim_04).

Figures from the run's ``report.json``:

==============================  ======================  ================
Figure                          Measured                Limit
==============================  ======================  ================
Setup slack, func, SS           +38.7 ps                0
Hold slack, func, FF            +8.1 ps                 0
Setup slack, shift, SS          +9,298.7 ps             0
Clock skew / port skew          20.8 ps / 11.5 ps
Clock latency, SS               238.3 ps
Static IR drop                  0.27% (1.86 mV)         0.5%
Power, workload                 95.5 mW (83.6 mW in     
                                the SRAMs)
Router violations               0                       0
DRC markers, judged rules       0 (65 of 324 windows)   0
Line / branch coverage          100% / 100%             90%
Mutants caught, general /       86.7% / 95.0%           85% / 70%
control
==============================  ======================  ================

Lines of the run (the pending-row failures shortened)::

    PASS  design       14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
          note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           2 of 3 items passed (pending row only)
          note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
    FAIL  lvs          7 of 8 items passed (pending row only)
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  drc          3 of 4 items passed (pending row only)
          note: the deck ran on 65 of the die's 324 windows; --seed draws others
          note: 38543 markers lie in 12 rules that stock blocks break too, and are not judged
    OPEN  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": fab_egr_sof
    OPEN  sdc          18 of 20 items passed
          fail input_delay/shift: egr_credit, ing_data[0], ing_data[100] and 255 more: [0, 0.35] ns ...
    OPEN  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: hxc_cell_scheduler.sv:235: ...

The SRAMs are black boxes in DRC and LVS, and their timing views are typical
only, so paths through them are estimates. The run was not recorded
(``--record``), so ``runs/signoff.csv`` holds no slice figures from it.
