Coverage 01: lines and branches of the bench
============================================

The figures below were measured on the testbench and RTL of commit ea7c6e8.

The bench's eleven runs together reach every counted line and branch of the
slice's RTL, and all but 8 lines and 5 branches of the spine's own modules.
Every one of those misses is code that no input can reach, or test mode.

How it is measured
------------------

The simulator builds its coverage file without counts (see ``tools/``), so
the counters come from Verilator's line coverage, which is also the
simulator that the sign-off command runs the bench in. ``make coverage``
builds the bench once with ``--coverage-line`` and the sign-off build's other
options (``tools/cover.mk``), runs each of the eleven runs of
``designs/hxc_top.json`` with its own data file, stops on a run that fails or
prints no ``BENCH PASS``, and then calls ``tests/coverage/summary.py``. The
script merges the runs and the instances, groups the files by level and fails
under the thresholds on its command line (90% of lines and of branches at
each level) or when any run's data is missing or unreadable.

=========  ===================================================================
Item       Meaning
=========  ===================================================================
Slice      The files of ``designs/hxc_slice.json``, merged over the eight
           slices (the data file holds one set of counters for each module)
Top        The files of ``designs/hxc_top.json`` that the slice does not list
Line       A source line inside a block that Verilator counts
Branch     Each arm of an ``if`` (an absent ``else`` included), each arm of
           a ``?:`` that forms a whole right-hand side, and each ``case``
           item
=========  ===================================================================

The build takes just under 4 minutes on two cores and the eleven runs about
20 s, so the target takes about 4 minutes. The data files, the logs and the
list of unreached lines and branches (``uncovered.txt``) are left in
``build/cover/``.

Results
-------

Figures from ``make coverage`` on the bench of this record:

=========  ===============  =======  ================  ========
Level      Lines            Lines    Branches          Branches
=========  ===============  =======  ================  ========
Slice      371 of 371       100.0%   136 of 136        100.0%
Top        521 of 529       98.5%    186 of 191        97.4%
=========  ===============  =======  ================  ========

Two files of the top stay under 90%: ``hxc_config_master.sv`` (32 of 38
lines, 19 of 22 branches) and ``hxc_reset_sync.sv`` (3 of 4 branches). Every
other file with counters is at 100%, except ``hxc_ahb_slave.sv`` (45 of 47
lines, 26 of 27 branches).

Unreached code
--------------

=======================================  ==================================================
Code                                     Reason
=======================================  ==================================================
``hxc_ahb_slave.sv:116-117``,            Unreachable default. The state takes only the
``default`` of the data phase state      five named codes of its three bits, from reset and
                                         from ``state_next``.
``hxc_config_master.sv:77-78``,          Unreachable default, for the same reason (three
``default`` of the request state         named codes of two bits).
``hxc_config_master.sv:62-63``, a        Unreachable from the ports. ``transfer_valid``
request withdrawn before issue           falls in HOLD or WAIT only when core-ready falls,
(HOLD), and ``:70-71``, after issue      which takes the core reset that clears this master
(WAIT)                                   on the same edge, or when the acknowledge rises,
                                         which happens only on the response edge that
                                         leaves WAIT. The AHB side drops its request only
                                         after the acknowledge or after core-ready has
                                         fallen. The arms guard the master against a
                                         bridge that withdraws a request on its own.
``hxc_reset_sync.sv:25``, the            Test mode only. The bench keeps ``test_mode``
``test_mode`` arm of the bypass          low, as every functional run must.
=======================================  ==================================================

A real hole was closed. In the first measurement nothing reached
``hxc_ahb_slave.sv:103-104``, where a core transfer that waits in its first
data phase cycles for the previous handshake to close sees core-ready fall
and ends with ERROR. The core_reset run now adds 27 core resets of 8 cycles,
moved 1 ns at a time against two back-to-back CREDIT_INIT writes. Each
second write must end with OKAY or ERROR, and after core-ready rises both
registers must read 0, so neither write was done after the reset. In the run
20 of the 27 second writes ended with ERROR, and the run fails if none does.
It adds about 9,500 cycles, under a second, to the run.

=========  ===========================  ===========================
Level      First measurement            With the new scenario
=========  ===========================  ===========================
Slice      371/371 lines, 136/136       371/371 lines, 136/136
Top        519/529 lines, 185/191       521/529 lines, 186/191
=========  ===========================  ===========================

What the counters leave out
---------------------------

* Files without a procedure or a ``?:`` have no counters: ``hxc_pkg.sv``,
  ``hxc_clock_gate.sv``, ``hxc_ecc_encode.sv``, ``hxc_ecc_decode.sv``,
  ``hxc_sram_256x128.sv`` and ``hxc_sram_256x32.sv`` in the slice, and
  ``hxc_control.sv`` in the top. Their toggles were not measured.
* Verilator counts a ``?:`` only where it forms a whole right-hand side. The
  script lists the four lines whose ``?:`` sits inside a larger expression
  (``hxc_bank.sv:95``, ``hxc_calendar.sv:35``, ``hxc_ring_manager.sv:151``
  and ``:152``), so their arms are not in the figures.
* A branch counts its arms, not the terms of its condition. For example,
  the saturation term of ``hxc_event_counter.sv:17`` does not count.

The sign-off command's own coverage check was not run for this record.

Failure on a bad input
----------------------

The script was run on copies of the data with one run's file removed, with
one line of another replaced, and on the real data with thresholds of 99%.
Each time it exited 1::

    $ python3 tests/coverage/summary.py --data build/cover/bad/missing --tests workload ... fairness \
        --slice designs/hxc_slice.json --top designs/hxc_top.json --line-min 90 --branch-min 90
    coverage: ecc: build/cover/bad/missing/ecc.dat: missing
    coverage: FAIL: no usable data for 1 run(s): ecc

    coverage: swap: build/cover/bad/corrupt/swap.dat:5: not a point: 'C garbage line'
    coverage: FAIL: no usable data for 1 run(s): swap

    coverage: top: lines 521/529 (98.5%), branches 186/191 (97.4%)
    coverage: FAIL: top lines 98.5% < 99%, top branches 97.4% < 99%
