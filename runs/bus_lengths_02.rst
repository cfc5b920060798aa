Bus lengths 02: the routed top's long buses
===========================================

The lengths below come from the routed top of flow run 21 (commit 6596392,
the top IR drop record), measured on its routed wire. The tables are the
output of ``flow/hxc_top/bus_lengths.py``, copied as it wrote them::

    python3 flow/hxc_top/bus_lengths.py build/hxc_top/results/6_final.def \
      --slice-def build/hxc_slice/results/6_final.def > build/busplan/bus_lengths_02.txt

Each length runs from the station register (or the spine register for the
inner slices, whose buses have no station) to the slice pin, along the
routed wire of every net between them, scan branches included. "Over 200"
counts bits longer than the specification's hop of about 200 um.

::

    Bus wire lengths, station register to slice pin, of build/hxc_top/results/6_final.def (sha256 f0e9f650c7dc43da),
    routed wire, scan branches included, by flow/hxc_top/bus_lengths.py
    
    ===============  ====  ==========  =========  ==========  =========  ========  =========  =====  =======================================
    Bus              Bits  Inner mean  Inner max  Outer mean  Outer max  Over 200  Repeaters  Gates  Layers
    ===============  ====  ==========  =========  ==========  =========  ========  =========  =====  =======================================
    command          11    5.5         22.6       132.1       148.3      0         132        0      M7 90% M3 3% M4 2% M2 2% M6 1% M5 1%
    read_data        289   4.9         128.1      128.7       286.4      4         1605       8      M7 91% M5 4% M3 1% M4 1% M6 1% M2 1%
    egress_data      290   12.5        256.0      139.7       393.2      18        3480       0      M7 83% M3 5% M4 3% M5 3% M6 3% M2 2%
    calendar         17    42.1        59.8       185.2       224.8      23        351        136    M7 49% M6 20% M5 15% M4 9% M3 4% M2 4%
    notices          8     161.8       209.8      253.6       373.3      34        84         64     M6 33% M7 30% M4 20% M2 10% M5 4% M3 3%
    credits          1     159.0       194.7      298.2       343.3      4         8          8      M6 49% M7 24% M4 12% M5 9% M2 5% M3 2%
    config_request   44    8.2         18.0       135.4       165.5      0         528        0      M7 86% M3 4% M4 4% M2 2% M5 2% M6 2%
    config_response  34    8.0         59.0       131.2       203.7      1         375        8      M7 88% M5 5% M3 3% M6 2% M4 2% M2 1%
    frame            3     6.3         17.8       132.4       138.3      0         36         0      M7 90% M4 3% M3 3% M2 2% M5 1% M6 1%
    reset            1     38.1        50.3       124.0       176.2      0         19         0      M7 58% M3 11% M4 11% M2 10% M5 6% M6 4%

Read from the table: the outer slices' command, read data, egress data and
configuration buses run 83 to 91% of their wire on M7, where the plan puts
the crossing of the inner slice, with outer means of 128 to 140 um. The
calendar entries, arrival notices and credits, which the plan runs along
the spine's M6 band, have the longest hops, up to 373 um on the notices of
an outer slice, and 34 notice bits, 23 calendar bits and 4 credit bits are
longer than 200 um; 18 egress data bits and 4 read data bits are too. All of
them pass setup and hold in ``--only slack`` on this top (run 21), and slew
passed in sign-off 03 (worst 0.270 ns against 0.32 at SS).

Not read here: the per-slice table of the output (in
``build/busplan/bus_lengths_02.txt``), which the bus plan will take in with
each bus's worst slack and slew.
