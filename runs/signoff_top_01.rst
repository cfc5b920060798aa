Sign-off top 01: whole runs on the routed top
=============================================

Two whole runs of ``signoff run signoff/hxc_top.toml`` were made on the
routed top. The first (commit 80f6340) was stopped during its DRC, once its
other checks had shown what to mend. The second ran with ``--record`` on the
top rebuilt at commit d84b08e, with the slice views of the same commit.

What the first run found, and what was done about it:

==========================  ============================================  ==========================
Check                       Finding                                       Since
==========================  ============================================  ==========================
structure                   ``ahb_htrans[0]`` unread                      listed with its reason
crossings                   the AHB chain's scan output timed against     listed with its reason
                            ``clk_core``; ``rst_ahb_n`` reaching AHB
                            registers through the consensus term of the
                            synchronizer's test-mode bypass
ir                          bump sources from an older floorplan, off     sources of the 15 um
                            every M9 strap                                strips (passes in run 02)
electrical, port buffers    48 AHB inputs meeting logic directly          buffers kept (2 reset
                                                                          ports left in run 02, kept
                                                                          since)
lvs                         9 shorts at slice pins                        open (``runs/top_route_01.rst``)
==========================  ============================================  ==========================

The second run, check by check (pending-row text shortened)::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[79] (asynchronous) to g_slice[7].u_slice.scan_in[7] (clk_core)
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 74 pins over; worst g_slice[0].u_stations/u_data_station/data[97]$_DFF_P_/D 0.4785 ns (at most 0.32)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_ahb_n, rst_core_n
    PASS  slack        39 of 39 items passed
          note: timed by the project's Liberty views as given, not flat: hxc_slice
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    OPEN  lvs          6 of 7 items passed
          fail shorts: 10 shorts: _016181_ to _016247_, _013530_ to _016591_, _016836_ to _016945_ ...
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 1188 points of power.sources; VSS at the 1584 points of power.sources

The end of the run::

    PASS  routing      6 of 6 items passed
    FAIL  exceptions   2 of 3 items passed
          fail paths: 12 of 34 exceptions match no path in any mode: set_false_path at constraints/hxc_top.func.sdc:82 ...
    PASS  clocks       13 of 13 items passed
    FAIL  constrained  18 of 19 items passed
          fail crossings/func: clk_core to clk_ahb: no bound on the paths to u_control/u_ahb_slave/ahb_hrdata[17]$_DFFE_PP_/SI ...
    PASS  sdc          21 of 21 items passed
    FAIL  drc          3 of 5 items passed
          fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (15.03, 511.12) in hxc_top ...
          fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (111.13, 251.60) in hxc_top ...
          note: the deck ran on 719 of the die's 3591 windows; --seed draws others
    FAIL  levels       0 of 1 items passed
          fail hxc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hxc_top (not signed off): 23 passed; failed: crossings, drc, constrained, exceptions, levels; open: lvs, electrical

The run's figures (also in ``runs/signoff.csv``): setup slack +5.96 ps at SS
and hold slack +1.63 ps, timed on the slice views, 25.8 mW for the top's own
cells, 2,011 mm of wire, 63,876 timed endpoints. The run took 2 hours 12
minutes, most of it in DRC. The constraint file changed while the run went
on (commit 2a57e36), and ``exceptions`` and ``constrained`` read the new one,
so those two results mix both files. The ``levels`` check asks for a whole
slice run on the GDS that the top merges; sign-off slice 01 judged the GDS
before the rebuild.

The crossings failure came from the functional mode's cut of the scan
inputs, which made the search take them as asynchronous into the slices'
scan pins. They are listed since, with the reason, and the functional mode
now bounds them between the clocks (commit 2a57e36); the early run on the
placed top then passes ``constrained``, ``sdc`` and ``exceptions``. Neither
change was run whole. The mutant check's survivors are 102, 104 and 107, as
in ``runs/mutants_01.rst``.
