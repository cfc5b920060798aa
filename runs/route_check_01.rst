Route check 01: hold slack
==========================

``make check-route`` is the only slack check that ``make test`` runs. It read
the setup lines of each level's final report (``wns max`` and ``worst slack
max`` in ``6_finish.rpt``) and the router's markers, so a routed hold miss of
any size passed, listed in ``signoff/pending`` or not. The top's slack run of
648ec32 (``signoff_07.rst``) missed hold at FF by 0.9 ps.

``flow/common/check_route.py`` now also reads the worst path of the final
report's ``report_checks -path_delay min`` section, which covers every corner
that the final report loads (SS and FF), and fails on a negative slack that
``signoff/pending`` does not list under ``check-route/<level>/hold`` or under
the level's slack group (``<level>:slack``). A final report without that
section, or without a slack line in it, fails the check.

Failure on bad inputs
---------------------

The routed slice of commit 4f3c86d (built in the working tree, not a
sign-off) was the good input. Its worst hold path is at FF:

.. code-block:: text

    pass  check-route/hxc_slice/routing: 0 router markers in 5_route_eco_drc.rpt
    pass  check-route/hxc_slice/slack: WNS 0.00 ps, worst setup slack 9.87 ps at the slow corner
    pass  check-route/hxc_slice/hold: worst hold slack 9.99 ps over the final corners
    check_route: 0 failed

Copies of its reports were then changed by hand:

===============================================  =========================  ======
Bad input                                        Pending list               Exit
===============================================  =========================  ======
worst hold slack set to -0.90 ps (VIOLATED)      empty                      1
worst hold slack set to -0.90 ps (VIOLATED)      ``hxc_top:slack`` only     1
hold section removed from ``6_finish.rpt``       empty                      1
worst hold slack set to -0.90 ps (VIOLATED)      ``hxc_slice:slack``        0
===============================================  =========================  ======

.. code-block:: text

    FAIL  check-route/hxc_slice/hold: worst hold slack -0.90 ps over the final corners
    FAIL  check-route/hxc_slice/hold: no hold path in 6_finish.rpt
    OPEN  check-route/hxc_slice/hold: worst hold slack -0.90 ps over the final corners (listed in signoff/pending)

The last row is the listed case, which the requirements let pass.
