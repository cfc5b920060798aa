Runs
====

Each row is one run that decided something. Timing is at the slow corner
with 5% derate and 22 ps setup uncertainty, at placement unless the stage
says otherwise. Hold is before any hold repair. Overflow is global-route
overflow in tracks. Area is the core area of the level.

====================  ==========  ========  ==========  =========  ========  =====  ================
Run                   Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
====================  ==========  ========  ==========  =========  ========  =====  ================
slice_place_01        placement   0         0           -9.6       not run   -      33,967
top_place_01          placement   -2.4      -4,888      not read   3         -      361,200 (stand-in)
slice_place_02        placement   0         0           -10.6      not run   -      29,501
top_place_02          placement   0         0           +1.1       not run   -      330,192
slice_route_01        final       +37.3     0           +7.4       377 (1)   0 (2)  29,128
top_cts_01            cts         -245.9    -23,900     -44.1      fails     -      324,563
top_place_03          placement   0         0           not read   not run   -      324,563
top_route_01          final       -13.5     -555        +5.4 (1)   0 (2)     0      336,410
signoff_slice_01      sign-off    +38.7     0           +8.1       -         0      29,508 (3)
signoff_top_01        sign-off    met       0           met        -         (4)    353,567 (3)
top_route_02 run 14   final       -2.7      -8          +5.8 (1)   0 (2)     0      336,410
signoff_slice_02      sign-off    +21.1     0           +4.1       -         0      29,508 (3)
signoff_top_02        sign-off    +2.7      0           +2.8       -         0      353,567 (3)
top_ir_01 run 21      final       +5.5      0           -1.75 (1)  0 (2)     0      336,410
signoff_slice_03      sign-off    +21.1     0           +4.1       -         0      29,508 (3)
signoff_top_03        sign-off    -10.2     -15         -3.9       -         0      353,567 (3)
signoff_slice_04      sign-off    +34.2     0           -2.1       -         0      29,508 (3)
signoff_top_04        sign-off    +7.0      0           +3.8       -         0      353,567 (3)
signoff_slice_05      sign-off    +27.0     0           +10.7      -         0      29,508 (3)
signoff_top_05        sign-off    +1.8      0           +0.8       -         0      353,567 (3)
signoff_slice_06      sign-off    +18.9     0           +11.8      -         0      29,508 (3)
signoff_top_06        sign-off    +3.8      0           +3.6       -         0      353,567 (3)
top_clock_01 build G  final       +3.5      0           +5.0 (1)   0 (2)     0      336,410
signoff_slice_07      sign-off    +17.9     0           +10.6      -         0      29,508 (3)
signoff_top_07        sign-off    -17.0     -74         -12.7      -         0      353,567 (3)
signoff_top_07 fixed  sign-off    +10.9     0           -0.9       -         -      353,567 (3)
signoff_slice_08      sign-off    +24.1     0           +9.5       -         0      29,508 (3)
signoff_top_08        sign-off    +2.8      0           +2.1       -         0      353,567 (3)
signoff_top_09        sign-off    -3.3      -3          +3.2       -         -      353,567 (3)
top b51fa93           sign-off    +8.7      0           +3.1       -         -      353,567 (3)
signoff_slice_11      sign-off    +24.1     0           +9.5       -         0      29,508 (3)
signoff_top_11        sign-off    +8.7      0           +3.1       -         0      353,567 (3)
====================  ==========  ========  ==========  =========  ========  =====  ================

In the first table's row notes: slice_route_01 (1) tracks over the router's
derated capacity, none over the physical tracks; (2) two markers before the
connection memories moved four M4 tracks down, none after. top_route_01 (1)
after the routed repair, by its own extraction; (2) no gcell edge short of
physical tracks. signoff_slice_01 and signoff_top_01 (3) die area; their
timing is the sign-off command's, with extracted parasitics at SS and FF.
signoff_top_01 (4) see the record. top_route_02 (1) after the routed repair,
by its own extraction; (2) no gcell edge short of physical tracks. top_ir_01 run 21
(1) hold by sign-off's ``--only slack`` on the same top, whose setup there
is +2.1 ps; (2) no gcell edge short of physical tracks. signoff_slice_03 and
signoff_top_03 are the two whole runs of ``make signoff`` from a clean
checkout (record sign-off 03), on commit bf61b21, before run 21's steps.
top_clock_01 build G (1) after the routed repair, by its own extraction;
(2) no gcell edge short of physical tracks. signoff_top_07 timed its clock
trunk without parasitics (the trunk's nets bore their cells' names);
signoff_top_07 fixed is the ``--only`` run of the top of 648ec32, without
DRC. signoff_top_09 stopped before DRC; top b51fa93 is sign-off's ``--only``
run of the electrical, slack and parasitics groups on a working-tree build;
signoff_slice_11 and signoff_top_11 are the whole runs of ``make signoff``
from a clean checkout of c214282, the same layout.


Records
-------

* ``slice_place_01.rst``: first full slice, utilization short of 56%.
* ``top_place_01.rst``: first top on a budget abstract, port buffer budget.
* ``bench_01.rst``: first bench runs on the integrated RTL, ring clear and
  AHB reset release.
* ``slice_place_02.rst``: connection memories below the check-bit macros,
  slice abstract.
* ``top_place_02.rst``: first top on the real slice abstract.
* ``mutants_01.rst``: the mutant draws and every survivor.
* ``slice_route_01.rst``: first slice to GDS, and its sign-off timing.
* ``top_cts_01.rst``: the top's clock tree, and why it does not route yet.
* ``top_place_03.rst``: the top on the routed slice's views, scan input budget.
* ``fill_model_vs_bench.rst``: cell fill predicted by the model and measured
  by the bench.
* ``floorplan_check.rst``: the floorplan and scan check, and its failure on a
  bad input.
* ``scan_shift_01.rst``: shift simulation through every chain of the routed
  slice and the placed top.
* ``equiv_01.rst``: routed slice and placed top proved equal to the RTL, and
  the mutation check.
* ``bus_lengths_01.rst``: station-to-slice wire lengths of every bus on the
  placed top, and the crossbar faces.
* ``coverage_01.rst``: line and branch coverage of the eleven bench runs at
  both levels, and every miss with its reason.
* ``tdm_latency_01.rst``: the TDM latency of every bank-egress pair.
* ``tdm_latency_02.rst``: the TDM latency of every bank-egress pair at RTL
  and on the final netlists of both levels, side by side.
* ``flat_timing_01.rst``: flat timing of both levels' first routed netlists,
  station-to-port-register skew, SLVT share and the routed outline check.
* ``top_route_01.rst``: the first top to GDS, hold on the fabric nets, flat
  timing and skew.
* ``signoff_slice_01.rst``: the first whole sign-off run on the routed slice.
* ``signoff_top_01.rst``: the whole sign-off runs on the routed top.
* ``mutants_02.rst``: the line ports' release window after core reset, which
  catches mutant 107, and why 102 and 104 survive.
* ``top_route_02.rst``: pin strips kept clear in the slice, repeaters and
  stations of the fabric hops, the clock tree trials and the station skew by
  group.
* ``signoff_slice_02.rst``: the slice's whole runs on the GDS that the top
  merges, SIGNOFF PASS.
* ``signoff_top_02.rst``: the top's whole run on the repeated fabric and
  the signed-off slice, every group but static IR drop passing.
* ``signoff_03.rst``: ``make signoff`` from a clean checkout, the slice
  signed off and the top open on three line-input endpoints.
* ``bus_lengths_02.rst``: station-to-slice wire lengths of every bus on the
  routed top of flow run 21.
* ``signoff_04.rst``: ``make signoff`` from a clean checkout of 2fbd485,
  the top's slack met, the slice's hold 2.1 ps short, the change taken back.
* ``top_ir_01.rst``: where the drop analysis feeds the slices' current, the
  grid trials that brought the top's drop from 4.70% to 2.35%, and the
  three attempts on the line ports' slack (flow runs 15 to 21).
* ``bus_lengths_03.rst``: routed length, worst slack and slew of every bus
  on the top of sign-off 05, and the timing probe's failures on bad inputs.
* ``flat_timing_02.rst``: why the line outputs miss flat at SS, and two
  attempts on them.
* ``views_01.rst``: the hand-off views of sign-off 05 and their read-back.
* ``signoff_05.rst``: ``make signoff`` from a clean checkout of d6b6578,
  after the slice's routed hold repair and the final report's constraints.
* ``slice_skew_01.rst``: the slice's tree built to 15 ps of skew, which
  meets its port register spread; flat timing and the station skew after it.
* ``signoff_06.rst``: ``make signoff`` from a clean checkout of 443a81e,
  with the slice's bounded tree, and the release runs of both levels.
* ``bus_lengths_04.rst``: routed length, slack and slew of every bus and
  the plan's repeaters, on the top of sign-off 06.
* ``views_02.rst``: the hand-off views of sign-off 06 and their read-back.
* ``line_outputs_01.rst``: each slice line output from a register beside its
  pin, and the RTL copies of ``ing_ready`` and ``ing_frame``.
* ``slice_clock_01.rst``: what sets the slice's 230 ps tree, and two
  shallower trees that were built and not kept.
* ``top_clock_01.rst``: the top's clock distribution designed from the
  floorplan, eleven builds of its balance, station skew and flat timing.
* ``route_check_01.rst``: the route check's hold slack, and its failure on
  bad inputs.
* ``bench_02.rst``: bench tests for CREDIT_INIT under traffic, AHB reset
  cuts and ECC_INJECT past the codeword, and their weaknesses.
* ``top_hold_01.rst``: why sign-off read the line inputs' hold 11 ps worse
  than the flow, and the allowance in the routed repair.
* ``signoff_08.rst``: ``make signoff`` from a clean checkout of 4f07751,
  both levels SIGNOFF PASS, and the own checks' gate simulation from X.
* ``signoff_09.rst``: sign-offs 09 and 10, stopped on a setup and a slew
  miss, and the checks of the top of b51fa93.
* ``signoff_11.rst``: ``make signoff`` from a clean checkout of c214282,
  both levels SIGNOFF PASS, and the release runs of that build.
* ``views_03.rst``: the hand-off views of sign-off 11 (release 1.1) and
  their read-back.
* ``mutants_03.rst``: both levels' mutant draws after the RTL copies, and
  their survivors.
* ``bench_03.rst``: the main testbench on a four-slice build, the four
  faults that it now catches, and the ties that no port can see.
* ``signoff_07.rst``: ``make signoff`` from a clean checkout of 001217a,
  the slice signed off, the top failed on the trunk's net names, and the
  fixed top's partial run.
