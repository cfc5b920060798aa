Bus lengths 03: routed length, slack and slew of every bus
===========================================================

The figures below come from the top that sign-off 05 judged: a clean
checkout of commit d6b6578 built from its sources to ``6_final``, with the
flow's own extracted parasitics. The slice is read as its abstract and its
Liberty views of the same build. They give each bus the
routed length of the lengths script and the worst slack and slew at its
slice pins, which the bus plan had not yet given.

What was run
------------

The timing probe (``flow/hxc_top/bus_timing.tcl``) ran through ``make
bus-timing`` in ``flow/hxc_top``, with the build's results and views given on
the command line so that no stage was redone (``$BUILD`` is that build's
folder)::

    make -C flow/hxc_top bus-timing BUS_RESULTS=$BUILD/hxc_top/results \
      BUS_SLICE_DEF=$BUILD/hxc_slice/results/6_final.def SLICE_LEF=$BUILD/hxc_slice/hxc_slice.lef \
      SLICE_LIB_SLOW=$BUILD/hxc_slice/hxc_slice_slow.lib SLICE_LIB_TYP=$BUILD/hxc_slice/hxc_slice_typ.lib \
      SLICE_LIB_FAST=$BUILD/hxc_slice/hxc_slice_fast.lib SLICE_GDS=$BUILD/hxc_slice/results/6_final.gds

Each corner ran in its own session on two threads: the kit Liberty of SS or
FF, the slice's slow or fast view, the routed database and its SPEF, and the
functional constraints as sign-off reads them (scan held off, drivers in
place, port delays from the mean clock arrival), with propagated clocks. The
whole target took 39 s. The DEF's sha256 begins c87acb5d25c485e2.

Every one of the 5,584 bus pins was found and timed at both corners. The one
pin without a check is ``fab_egr_sof``, which the slice reads nowhere, so
its view has no check there. The make target names it in
``BUS_UNREAD_PINS``, and the probe reports its slew but no slack.

Routed table
------------

Lengths run from the station register to the slice pin over every net of
the hop, scan branches included. Slack is the worst through any slice pin of
the bus, setup at SS and hold at FF. The slew is the worst at SS at the
slice pin or at the station register's pin on the same path, and its slack
is against that pin's own limit (320 ps at most). Slack and slew are in ps,
lengths in um::

    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============
    Bus              Bits  Inner mean  Inner max  Outer mean  Outer max  Over 200  Main layers                  Setup SS inner  Setup SS outer  Hold FF inner  Hold FF outer  Slew SS  Slew slack SS
    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============
    command          11    6.9         28.6       132.6       148.0      0         M7 89%                       +325.4          +214.0          +58.4          +96.5          197.2    122.8
    read_data        289   4.4         130.4      128.6       288.9      4         M7 90%                       +207.6          +178.3          +5.8           +26.3          258.8    61.2
    egress_data      290   11.8        259.5      139.5       412.9      17        M7 82%                       +282.8          +189.6          +53.3          +93.1          199.4    120.6
    calendar         17    41.9        73.8       190.5       227.4      26        M7 49% M6 24% M5 11%         +293.9          +274.9          +34.1          +61.8          83.3     236.7
    notices          8     162.1       226.7      285.6       360.0      41        M6 41% M7 23% M4 15%         +257.4          +209.8          +70.2          +89.7          198.9    121.1
    credits          1     162.5       201.5      274.2       347.3      5         M6 37% M7 24% M4 20%         +334.7          +279.8          +74.4          +96.1          168.8    151.2
    config_request   44    7.9         36.6       134.8       156.6      0         M7 86%                       +278.6          +190.1          +59.9          +102.1         199.0    121.0
    config_response  34    8.8         52.3       130.4       194.6      0         M7 87%                       +284.5          +302.1          +7.2           +25.8          98.0     222.0
    frame            3     4.9         10.2       132.1       137.5      0         M7 91%                       +303.7          +260.5          +63.0          +95.9          192.7    127.3
    reset            1     64.4        124.7      96.6        180.0      0         M7 39% M2 22% M6 14% M3 11%  +159.8          +186.0          +88.3          +74.8          68.9     251.1
    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============

By row and corner, with the least capacitance slack (fF) of the drivers on
each pin's worst setup path::

    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========
    Bus              Row    Corner  Setup   Hold    Slew slice pin  Slew station  Slew slack  Cap slack
    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========
    command          inner  SS      +325.4  +130.6  38.3            72.2          247.8       42.3
    command          inner  FF      +531.0  +58.4   17.0            33.7          286.3       42.1
    command          outer  SS      +214.0  +216.1  11.3            197.2         122.8       33.5
    command          outer  FF      +470.3  +96.5   6.3             97.1          222.9       31.3
    read_data        inner  SS      +207.6  +21.6   197.7           205.9         114.1       21.5
    read_data        inner  FF      +431.8  +5.8    133.7           145.9         174.1       21.4
    read_data        outer  SS      +178.3  +48.9   58.4            258.8         61.2        20.6
    read_data        outer  FF      +382.4  +26.3   36.0            245.7         74.3        20.1
    egress_data      inner  SS      +282.8  +138.6  136.0           125.7         177.8       37.4
    egress_data      inner  FF      +505.6  +53.3   58.5            52.8          255.2       37.3
    egress_data      outer  SS      +189.6  +201.1  17.1            199.4         120.6       33.4
    egress_data      outer  FF      +457.3  +93.1   9.8             98.9          221.1       31.0
    calendar         inner  SS      +293.9  +84.1   83.3            19.6          236.7       75.5
    calendar         inner  FF      +507.9  +34.1   44.3            9.3           275.7       75.4
    calendar         outer  SS      +274.9  +99.0   37.9            62.1          257.9       85.0
    calendar         outer  FF      +480.1  +61.8   22.7            30.8          289.2       84.7
    notices          inner  SS      +257.4  +155.7  198.9           64.0          121.1       60.0
    notices          inner  FF      +459.2  +70.2   93.3            35.4          226.7       59.9
    notices          outer  SS      +209.8  +157.2  25.4            69.7          250.3       80.6
    notices          outer  FF      +428.3  +89.7   12.7            49.3          270.7       80.5
    credits          inner  SS      +334.7  +148.4  168.8           60.6          151.2       63.5
    credits          inner  FF      +516.6  +74.4   84.4            32.1          235.6       63.4
    credits          outer  SS      +279.8  +161.6  17.7            63.8          256.2       81.6
    credits          outer  FF      +468.4  +96.1   10.3            32.8          287.2       81.5
    config_request   inner  SS      +278.6  +159.9  107.6           101.3         207.7       39.2
    config_request   inner  FF      +495.9  +59.9   46.2            45.1          269.0       39.1
    config_request   outer  SS      +190.1  +229.1  15.4            199.0         121.0       33.4
    config_request   outer  FF      +452.6  +102.1  8.8             98.2          221.8       31.0
    config_response  inner  SS      +284.5  +29.1   72.4            59.4          247.6       21.1
    config_response  inner  FF      +502.6  +7.2    32.5            27.1          287.5       21.1
    config_response  outer  SS      +302.1  +46.8   36.1            98.0          222.0       20.6
    config_response  outer  FF      +484.3  +25.8   19.7            89.2          230.8       20.1
    frame            inner  SS      +303.7  +152.2  103.3           57.4          197.7       43.4
    frame            inner  FF      +525.2  +63.0   44.7            27.2          256.1       43.0
    frame            outer  SS      +260.5  +206.7  22.2            192.7         127.3       33.8
    frame            outer  FF      +489.2  +95.9   12.6            95.2          224.8       31.6
    reset            inner  SS      +159.8  +186.6  54.2            59.0          261.0       42.8
    reset            inner  FF      +412.8  +88.3   24.1            27.3          292.7       42.8
    reset            outer  SS      +186.0  +166.5  53.8            68.9          251.1       42.6
    reset            outer  FF      +444.4  +74.8   26.2            31.4          288.6       42.4
    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========

No Liberty file or constraint sets a fanout limit, so the probe reports
none.

Read from the tables: every bus pin has at least +159.8 ps of setup slack at
SS (``rst_core_n`` of slice 4) and +5.8 ps of hold slack at FF
(``fab_rd_data[27]`` of slice 4, where the slice's port register drives the
station directly). The worst slew is 258.8 ps at SS, at the clock gate
enable of slice 6's data station, driven by ``fab_rd_valid``, against the
limit of 320 ps. The least capacitance slack is 20.6 fF, on the read data
and response buses of slice 6. The top's least hold slack at sign-off, with sign-off's own extraction, is
on this bus: +0.8 ps at FF on slice 2's read data into its data station
(sign-off 05), where the flow's extraction read by this probe gives at
least +5.8 ps.

Against the routed top of flow run 21
-------------------------------------

=================  =====================  =====================
Bus                Outer max (um),        Bits over 200 um,
                   run 21 / this build    run 21 / this build
=================  =====================  =====================
command            148.3 / 148.0          0 / 0
read_data          286.4 / 288.9          4 / 4
egress_data        393.2 / 412.9          18 / 17
calendar           224.8 / 227.4          23 / 26
notices            373.3 / 360.0          34 / 41
credits            343.3 / 347.3          4 / 5
config_request     165.5 / 156.6          0 / 0
config_response    203.7 / 194.6          1 / 0
frame              138.3 / 137.5          0 / 0
reset              176.2 / 180.0          0 / 0
=================  =====================  =====================

The run 21 figures are those of bus lengths 02. The M7 share of the outer
command, read data, egress data and configuration buses is unchanged (82 to
91%). The long hops are still the notices, credits and calendar entries,
whose station registers sit behind a gate, which the station placement does
not trace through, so they are not under their pins and run along the
spine's M6.

Failure of the probe on bad inputs
----------------------------------

The probe was run once with a bus list that adds a pin the slice does not
have (``fab_cmd_tag`` in the command bus). It timed the rest and exited 1::

    fault: command: slice 0 has no pin fab_cmd_tag
    ...
    bus_timing: corner=SS pins=5584 faults=8 result=FAILED

With ``BUS_UNREAD_PINS`` empty, ``make bus-timing-slow`` failed with
``fab_egr_sof is unconstrained (setup INF, hold INF)`` on all eight slices,
and with ``fab_frame`` added to it, ``make bus-timing-fast`` failed with
``fab_frame is listed as unread but has a check``. The lengths script, given
an FF report without the notice pins of slice 3, exited 1 with ``8 pins:
has no timing``.

Not checked
-----------

The parasitics are the flow's own extraction, not sign-off's. The slice
enters as its Liberty view, so a path inside the slice is its view's arc.
Only the functional mode was timed. The typical corner, crosstalk and the
station-to-slice clock skew were not measured on this build.
