Bus lengths 04: routed buses and repeaters of sign-off 06
=========================================================

The figures below come from the top that sign-off 06 judged: a clean
checkout of commit 443a81e built from its sources to ``6_final``, with the
flow's own extracted parasitics. The slice is read as its abstract and its
Liberty views of the same build. Besides the lengths, slack and slew of bus
lengths 03, they give the plan's repeaters as they stand in the routed top.

What was run
------------

``make -C flow/hxc_top bus-timing`` with that build's results and views on
the command line, as in bus lengths 03, which now also runs the lengths
script with ``--repeaters``. Each corner ran in its own session on two
threads; the whole target took 54 s. The DEF's sha256 begins
6e5724e866875ddb. Every one of the 5,584 bus pins was found and timed at
both corners; ``fab_egr_sof`` has no check, as before.

Routed table
------------

Columns as in bus lengths 03 (slack and slew in ps, lengths in um)::

    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============
    Bus              Bits  Inner mean  Inner max  Outer mean  Outer max  Over 200  Main layers                  Setup SS inner  Setup SS outer  Hold FF inner  Hold FF outer  Slew SS  Slew slack SS
    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============
    command          11    7.8         37.4       132.7       160.9      0         M7 88%                       +306.8          +222.0          +57.3          +92.5          189.0    131.0
    read_data        289   5.1         128.1      128.7       314.3      4         M7 90%                       +222.0          +181.0          +5.9           +33.9          251.0    69.0
    egress_data      290   12.6        262.4      139.1       404.1      18        M7 82%                       +236.0          +175.3          +65.7          +104.0         193.2    126.8
    calendar         17    32.8        54.8       193.2       404.2      18        M7 49% M6 22% M5 13%         +262.0          +176.5          +52.1          +56.6          80.1     239.9
    notices          8     179.0       229.5      257.8       355.3      41        M6 35% M7 30% M4 17% M2 12%  +227.1          +218.8          +60.6          +84.9          209.7    110.3
    credits          1     147.0       208.6      279.8       334.3      6         M6 38% M7 24% M4 18%         +248.5          +326.9          +66.8          +93.6          199.4    120.6
    config_request   44    8.1         28.3       134.8       144.3      0         M7 85%                       +210.4          +153.4          +66.7          +105.2         162.4    157.6
    config_response  34    9.8         75.2       131.1       199.4      0         M7 86%                       +279.0          +324.3          +6.2           +34.7          95.7     224.3
    frame            3     6.0         14.9       132.6       137.3      0         M7 89%                       +304.1          +260.4          +76.7          +95.7          142.5    177.5
    reset            1     39.8        58.5       58.4        140.8      0         M7 32% M2 25% M3 18% M6 11%  +274.7          +223.2          +74.8          +77.3          63.7     256.1
    ===============  ====  ==========  =========  ==========  =========  ========  ===========================  ==============  ==============  =============  =============  =======  =============

By row and corner::

    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========
    Bus              Row    Corner  Setup   Hold    Slew slice pin  Slew station  Slew slack  Cap slack
    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========
    command          inner  SS      +306.8  +163.5  41.0            101.7         218.3       40.2
    command          inner  FF      +523.0  +57.3   18.2            45.0          275.0       40.1
    command          outer  SS      +222.0  +214.2  11.7            189.0         131.0       34.0
    command          outer  FF      +476.7  +92.5   6.3             93.7          226.3       31.8
    read_data        inner  SS      +222.0  +15.0   175.0           188.1         131.9       21.4
    read_data        inner  FF      +445.1  +5.9    107.1           127.8         192.2       21.3
    read_data        outer  SS      +181.0  +41.6   57.2            251.0         69.0        20.6
    read_data        outer  FF      +379.3  +33.9   33.8            236.7         83.3        20.2
    egress_data      inner  SS      +236.0  +170.8  132.6           123.1         180.6       37.6
    egress_data      inner  FF      +497.6  +65.7   56.9            55.1          256.2       37.5
    egress_data      outer  SS      +175.3  +207.5  17.7            193.2         126.8       33.8
    egress_data      outer  FF      +449.7  +104.0  10.4            95.7          224.3       31.6
    calendar         inner  SS      +262.0  +116.9  62.4            42.7          257.6       79.7
    calendar         inner  FF      +495.8  +52.1   33.8            20.2          286.2       79.6
    calendar         outer  SS      +176.5  +88.3   36.5            80.1          239.9       83.4
    calendar         outer  FF      +406.6  +56.6   20.6            55.5          264.5       83.3
    notices          inner  SS      +227.1  +117.3  209.7           75.0          110.3       61.6
    notices          inner  FF      +460.3  +60.6   98.5            36.0          221.5       61.5
    notices          outer  SS      +218.8  +132.3  24.3            68.0          252.0       80.0
    notices          outer  FF      +444.4  +84.9   12.3            41.8          278.2       79.9
    credits          inner  SS      +248.5  +143.2  199.4           59.2          120.6       63.3
    credits          inner  FF      +484.5  +66.8   91.5            27.3          228.5       63.2
    credits          outer  SS      +326.9  +159.1  20.0            64.2          255.8       80.1
    credits          outer  FF      +482.1  +93.6   11.0            46.8          273.2       80.0
    config_request   inner  SS      +210.4  +183.4  110.8           108.6         204.7       39.2
    config_request   inner  FF      +462.5  +66.7   47.9            48.3          267.5       39.1
    config_request   outer  SS      +153.4  +257.4  15.8            162.4         157.6       34.1
    config_request   outer  FF      +434.6  +105.2  9.0             83.0          237.0       31.9
    config_response  inner  SS      +279.0  +23.0   87.8            64.9          232.2       20.9
    config_response  inner  FF      +503.2  +6.2    39.2            29.6          280.8       20.8
    config_response  outer  SS      +324.3  +53.5   34.2            95.7          224.3       20.5
    config_response  outer  FF      +498.3  +34.7   18.3            87.0          233.0       20.1
    frame            inner  SS      +304.1  +183.4  116.4           57.8          179.4       43.3
    frame            inner  FF      +519.0  +76.7   50.5            27.4          243.1       43.0
    frame            outer  SS      +260.4  +213.6  24.1            142.5         177.5       37.4
    frame            outer  FF      +488.8  +95.7   13.7            70.1          249.9       35.9
    reset            inner  SS      +274.7  +163.2  63.5            63.7          256.1       42.4
    reset            inner  FF      +486.7  +74.8   30.1            29.4          289.5       42.2
    reset            outer  SS      +223.2  +163.9  54.8            45.1          264.8       43.7
    reset            outer  FF      +463.8  +77.3   25.8            21.2          293.8       43.5
    ===============  =====  ======  ======  ======  ==============  ============  ==========  =========

Read from the tables: every bus pin has at least +153.4 ps of setup slack at
SS (``fab_cfg_wdata[6]`` of slice 7) and +5.9 ps of hold slack at FF
(``fab_rd_data[36]`` of slice 5, where the slice's port register drives the
station directly). The worst slew is 251.0 ps at SS, at the clock gate
enable of slice 1's data station, driven by ``fab_rd_valid``, against 320
ps. The least capacitance slack is 20.5 fF, on the response bus of slice 7.
87 of the 5,584 bits are longer than 200 um (93 in bus lengths 03).

Repeaters
---------

The plan's repeaters are the cells named ``fab_repeater_<k>_<pin>`` on the
hops. Along is the distance from a repeater's centre to its pin's centre
along the slice edge (dx), across the distance at right angles to it (dy),
in um. Other buffers counts the remaining buffers and inverters that the
hops of each slice pass, from the repairs::

    =====  =====  ====  =========  ===================  ===============  =========  ======  ======  ======  =============  ============
    Slice  Row    Pins  Repeaters  Cells                Regions          Cell rows  dx max  dy min  dy max  Other buffers  Pins without
    =====  =====  ====  =========  ===================  ===============  =========  ======  ======  ======  =============  ============
    0      outer  698   697        BUFx12f_ASAP7_75t_L  697 row channel  7          0.990   1.281   2.901   382            rst_core_n
    1      outer  698   697        BUFx12f_ASAP7_75t_L  697 row channel  7          0.996   1.281   2.901   376            rst_core_n
    2      inner  698   0          -                    -                0          -       -       -       496            698 pins
    3      inner  698   0          -                    -                0          -       -       -       389            698 pins
    4      inner  698   0          -                    -                0          -       -       -       623            698 pins
    5      inner  698   0          -                    -                0          -       -       -       635            698 pins
    6      outer  698   697        BUFx12f_ASAP7_75t_L  697 row channel  7          0.996   1.233   2.853   409            rst_core_n
    7      outer  698   697        BUFx12f_ASAP7_75t_L  697 row channel  8          0.996   1.233   3.123   491            rst_core_n
    =====  =====  ====  =========  ===================  ===============  =========  ======  ======  ======  =============  ============

Every fabric pin of the four outer slices has its repeater, 2,788 in all,
every one in a row channel, within 0.996 um of its pin along the edge and
1.23 to 3.12 um across it, in 7 or 8 cell rows of each channel. The one pin
of an outer slice without a repeater is ``rst_core_n``, which is no fabric
pin; its worst slew is 63.7 ps at SS. The inner slices have none.

Failure on a bad input
----------------------

On a copy of sign-off 05's routed top DEF with one repeater renamed
(``fab_repeater_0_fab_rd_data_5`` to ``spare_buffer_x``), the lengths
script with ``--repeaters`` exited 1::

    bus_lengths: fault: slice 0: 1 fabric pins have no planned repeater, for example fab_rd_data[5]
    bus_lengths: FAIL: 1 faults

Not checked
-----------

The parasitics are the flow's own extraction, not sign-off's. The slice
enters as its Liberty view. Only the functional mode was timed, and the
typical corner and crosstalk were not measured. Where on a hop the other
buffers stand was not measured.
