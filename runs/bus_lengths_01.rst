Bus lengths 01: the placed top's long buses
===========================================

The lengths below come from the placed top of commit 388c7ff.

The first measure of the top's ten fabric buses, from the station register to
the slice pin, on the placed top with 15 um edge strips. It decided the wire
lengths, repeater counts and feedthrough checks of the bus plan
(``doc/bus_plan.rst``), and it found the outer row's hops longer than the
specification's budget of about 200 um.

Command and databases
---------------------

::

    python3 flow/hxc_top/bus_lengths.py build/hxc_top/results/3_place.def \
      --slice-def build/hxc_slice/results/6_final.def > build/busplan/bus_lengths_01.txt

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - sha256
   * - ``build/hxc_top/results/3_place.def``
     - ``1021bfdbf5cc8903...``, the placed top (log ``build/top_place_04.log``)
   * - ``build/hxc_slice/results/6_final.def``
     - ``0971b10f01dd5778...``, slice route 01
   * - ``build/hxc_slice/hxc_slice.lef``
     - ``a751efb2ca355752...``
   * - kit LEFs in ``$FLOW_HOME/platforms/asap7/lef``
     - the technology LEF and the R, L and SL cells

The script took about 5 seconds and ended with::

    bus_lengths: slice 7: 698 pins in 10 buses
    bus_lengths: top: 0 bus nets reach a second slice
    bus_lengths: reading the slice DEF build/hxc_slice/results/6_final.def
    bus_lengths: slice: 1239 ports, 25332 nets, 0 nets join two ports
    bus_lengths: done

The same command on the clock tree stage that followed
(``build/hxc_top/results/4_cts.def``, sha256 ``6925cbd6a0cdada2...``) gave
the same repeater and gate counts, so clock tree repair put no cell on these
hops. The means and maxima moved by at most 7.3 um (the reset's), and 120
instead of 116 egress bits were over 200 um.

Lengths
-------

Steiner estimates from placement, in um, with the branch to the next scan
flop left out. Inner is slices 2 to 5.

===============  ====  ==========  =========  ==========  =========  ========  =========  =====
Bus              Bits  Inner mean  Inner max  Outer mean  Outer max  Over 200  Repeaters  Gates
===============  ====  ==========  =========  ==========  =========  ========  =========  =====
command          11    69.6        129.3      255.6       274.4      44        88         0
read_data        289   36.1        119.1      191.1       286.8      587       0          8
egress_data      290   150.0       219.5      167.5       377.7      116       2320       0
calendar         17    37.9        50.6       188.8       223.9      18        1          136
notices          8     168.1       216.1      262.9       319.6      35        31         64
credits          1     170.9       191.7      258.7       279.7      4         2          8
config_request   44    34.4        59.5       161.0       182.9      0         352        0
config_response  34    25.3        58.7       167.7       194.6      0         0          8
frame            3     24.6        27.2       177.0       240.0      1         24         0
reset            1     32.8        51.7       83.5        182.9      0         14         0
===============  ====  ==========  =========  ==========  =========  ========  =========  =====

By bus and slice (the repeaters column gives where each one is placed):

===============  =====  =====  ====  ====  =======  ======  ========  =====  =========================================
Bus              Slice  Row    Bits  Nets  Mean um  Max um  Over 200  Gates  Repeaters
===============  =====  =====  ====  ====  =======  ======  ========  =====  =========================================
command          0      outer  11    22    248.2    257.0   11        0      11 (11 row channel)
read_data        0      outer  289   290   193.9    286.0   157       1      0
egress_data      0      outer  290   580   164.0    354.3   22        0      290 (199 row channel, 90 spine, 1 strip)
calendar         0      outer  17    34    171.0    175.2   0         17     0
notices          0      outer  8     22    211.2    250.2   6         8      6 (6 spine)
credits          0      outer  1     3     244.8    244.8   1         1      1 (1 spine)
config_request   0      outer  44    88    162.7    181.7   0         0      44 (44 row channel)
config_response  0      outer  34    35    157.8    174.5   0         1      0
frame            0      outer  3     6     186.9    188.5   0         0      3 (3 row channel)
reset            0      outer  1     2     49.4     49.4    0         0      1 (1 row channel)
command          1      outer  11    22    262.9    272.0   11        0      11 (11 row channel)
read_data        1      outer  289   290   187.8    279.9   138       1      0
egress_data      1      outer  290   580   154.8    200.4   1         0      290 (189 row channel, 99 spine, 2 strip)
calendar         1      outer  17    34    192.7    202.1   1         17     0
notices          1      outer  8     32    314.5    319.6   8         8      16 (16 spine)
credits          1      outer  1     2     259.8    259.8   1         1      0
config_request   1      outer  44    88    167.5    182.9   0         0      44 (44 row channel)
config_response  1      outer  34    35    176.1    194.6   0         1      0
frame            1      outer  3     6     158.5    179.1   0         0      3 (3 row channel)
reset            1      outer  1     5     182.9    182.9   0         0      4 (2 row channel, 2 spine)
command          2      inner  11    22    19.1     24.4    0         0      11 (11 spine)
read_data        2      inner  289   290   30.8     114.5   0         1      0
egress_data      2      inner  290   580   150.5    208.7   5         0      290 (290 spine)
calendar         2      inner  17    34    38.0     44.6    0         17     0
notices          2      inner  8     16    131.4    167.2   0         8      0
credits          2      inner  1     2     150.6    150.6   0         1      0
config_request   2      inner  44    88    25.6     38.6    0         0      44 (44 spine)
config_response  2      inner  34    35    21.1     41.7    0         1      0
frame            2      inner  3     6     25.5     26.0    0         0      3 (3 spine)
reset            2      inner  1     2     13.5     13.5    0         0      1 (1 spine)
command          3      inner  11    22    105.1    128.5   0         0      11 (11 spine)
read_data        3      inner  289   290   41.9     105.2   0         1      0
egress_data      3      inner  290   580   153.5    219.5   3         0      290 (290 spine)
calendar         3      inner  17    34    27.3     29.7    0         17     0
notices          3      inner  8     16    200.5    212.9   3         8      0
credits          3      inner  1     2     189.2    189.2   0         1      0
config_request   3      inner  44    88    42.4     57.8    0         0      44 (44 spine)
config_response  3      inner  34    35    31.4     47.3    0         1      0
frame            3      inner  3     6     23.3     23.5    0         0      3 (3 spine)
reset            3      inner  1     3     50.6     50.6    0         0      2 (2 spine)
command          4      inner  11    22    58.0     105.7   0         0      11 (11 spine)
read_data        4      inner  289   290   41.7     119.1   0         1      0
egress_data      4      inner  290   580   145.1    211.3   4         0      290 (290 spine)
calendar         4      inner  17    34    41.0     47.0    0         17     0
notices          4      inner  8     17    142.0    161.2   0         8      1 (1 spine)
credits          4      inner  1     2     152.1    152.1   0         1      0
config_request   4      inner  44    88    27.3     37.7    0         0      44 (44 spine)
config_response  4      inner  34    35    22.9     37.3    0         1      0
frame            4      inner  3     6     26.4     27.2    0         0      3 (3 spine)
reset            4      inner  1     2     15.6     15.6    0         0      1 (1 spine)
command          5      inner  11    22    96.3     129.3   0         0      11 (11 spine)
read_data        5      inner  289   290   30.0     85.7    0         1      0
egress_data      5      inner  290   580   150.9    213.7   3         0      290 (290 spine)
calendar         5      inner  17    34    45.1     50.6    0         17     0
notices          5      inner  8     16    198.5    216.1   2         8      0
credits          5      inner  1     2     191.7    191.7   0         1      0
config_request   5      inner  44    88    42.2     59.5    0         0      44 (44 spine)
config_response  5      inner  34    35    25.8     58.7    0         1      0
frame            5      inner  3     6     23.2     23.7    0         0      3 (3 spine)
reset            5      inner  1     2     51.7     51.7    0         0      1 (1 spine)
command          6      outer  11    22    247.6    253.8   11        0      11 (10 row channel, 1 spine)
read_data        6      outer  289   290   193.4    286.8   156       1      0
egress_data      6      outer  290   580   180.4    377.7   44        0      290 (210 row channel, 76 spine, 4 strip)
calendar         6      outer  17    34    174.4    176.8   0         17     0
notices          6      outer  8     24    263.1    292.2   8         8      8 (8 spine)
credits          6      outer  1     3     279.7    279.7   1         1      1 (1 spine)
config_request   6      outer  44    88    155.1    176.6   0         0      44 (44 row channel)
config_response  6      outer  34    35    164.2    194.4   0         1      0
frame            6      outer  3     6     205.4    240.0   1         0      3 (3 row channel)
reset            6      outer  1     3     44.2     44.2    0         0      2 (2 row channel)
command          7      outer  11    22    263.9    274.4   11        0      11 (11 row channel)
read_data        7      outer  289   290   189.2    282.8   136       1      0
egress_data      7      outer  290   580   171.0    361.7   34        0      290 (180 row channel, 109 spine, 1 strip)
calendar         7      outer  17    35    217.0    223.9   17        17     1 (1 column channel)
notices          7      outer  8     16    263.0    314.6   8         8      0
credits          7      outer  1     2     250.7    250.7   1         1      0
config_request   7      outer  44    88    158.7    174.0   0         0      44 (44 row channel)
config_response  7      outer  34    35    172.9    190.9   0         1      0
frame            7      outer  3     6     157.3    178.5   0         0      3 (3 row channel)
reset            7      outer  1     3     57.4     57.4    0         0      2 (2 row channel)
===============  =====  =====  ====  ====  =======  ======  ========  =====  =========================================

Findings
--------

805 of the 5,584 bits are longer than 200 um, all of them in the outer row
but for 20 notice and egress bits of the inner row. The stations are fenced
into a 12 um band along the spine under their column, and the placer puts the
command, data, calendar, notice and configuration stations near the spine's
centre, where their spine registers are. An outer-row hop then runs the
length of the column as well as over the inner slice (read data up to
286.8 um, command up to 274.4 um). Placement timing still closes (WNS 0 in
``reports/place_timing.txt`` of the same run, worst path +5.2 ps in the
scheduler), with placement parasitics and ideal clocks. No fix is made here.
If routed timing fails on these hops, each bus's stations can be fenced into
a part of the band under its own pins.

=====================================  ==================  ====================
Item                                   Plan                Placed top
=====================================  ==================  ====================
Station-to-slice hop                   about 200 um        up to 377.7 um, 805
                                                           bits over 200 um
Repeaters over a slice                 none                none
Repeaters on a hop                     none                2,832 inverters and
                                                           buffers, 224 gates
Feedthroughs in the partition          none                none
Nets per face of the crossbar          about 2,450         2,916 west, 2,447
                                                           east
=====================================  ==================  ====================

Every spine-to-slice bit carries one inverter, because the station's scan
flop has only an inverted output, and the slice-to-spine bits of resettable
stations carry their reset gate. The inverters are the only drivers on their
hops, and no repair may buffer a fabric net, so their size alone sets the
hop's delay.

Crossbar faces
--------------

::

    make -C flow/hxc_top faces NUM_CORES=2 -o $PWD/build/hxc_top/results/3_place.odb \
      -W $PWD/flow/hxc_top/crossbar_faces.tcl

``-o`` keeps make from placing the top again, and ``-W`` redoes the count
over an older report. The database was ``build/hxc_top/results/3_place.odb``
(sha256 ``af4dc65059309e8a...``), a second placement of the same floorplan,
made when the clock tree stage was built, whose only changed input was the
names of the scan enable buffers. Its DEF, written to ``build/busplan/`` with
``flow/common/write_def.tcl``, gives exactly the table above. The global route
took 15 seconds on 2 threads::

    [INFO GRT-9010] 141 gcell edges exceed the adjusted capacity by 141 tracks; all have free tracks.
    crossbar_faces: west face at x = 260.1 um: 2916 nets cross it
    crossbar_faces:   M2  1735 routes on  2672 free tracks (65%)
    crossbar_faces:   M4  1848 routes on  2497 free tracks (74%)
    crossbar_faces:   M6  1016 routes on  1741 free tracks (58%)
    crossbar_faces: east face at x = 343.8 um: 2447 nets cross it
    crossbar_faces:   M2  1243 routes on  2672 free tracks (47%)
    crossbar_faces:   M4  1516 routes on  2497 free tracks (61%)
    crossbar_faces:   M6   879 routes on  1741 free tracks (50%)

Of the 136 places in the congestion report, 42 are in the station bands and
94 in the spine's middle, none over a slice.

The script on bad inputs
------------------------

Each bad input was made in ``build/busplan/`` from the placed top's DEF (or
the slice's), and each run exited 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Last lines
   * - cut at line 480000, inside NETS
     - ``FAIL: the DEF ends inside the statement that starts on line 479693``
   * - a line ``garbage line ;`` put in NETS
     - ``FAIL: line 460000: unparsed statement in NETS: 'garbage line ;'``
   * - slice 3's ``fab_credit`` taken off its net
     - ``FAIL: bus credits is empty on slice 3``
   * - an egress station flop of slice 5 left unplaced
     - ``FAIL: net _003008_: no location for pin
       g_slice[5].u_stations/u_egress_station/data[17]$_DFF_P_/QN``
   * - slice 0's ``fab_cmd_page`` added to a calendar net of slice 2
     - ``fault: calendar: net _013427_ of slice 2 also reaches slice 0``,
       then ``FAIL: 2 faults``
   * - the slice DEF with ``fab_arr_valid`` added to the ``fab_credit`` net
     - ``fault: slice net fab_credit joins two ports``, then ``FAIL: 1 faults``

For example::

    $ python3 flow/hxc_top/bus_lengths.py build/busplan/bad_no_credit.def > /dev/null
    bus_lengths: reading build/busplan/bad_no_credit.def (sha256 1b69f8961eba4edf)
    bus_lengths: 71588 components, 4434 ports, 62512 nets, 0 routed; lengths estimated from placement
    bus_lengths: 8 slices, spine from y = 251.64 to 371.52 um
    bus_lengths: slice 0: 698 pins in 10 buses
    bus_lengths: slice 1: 698 pins in 10 buses
    bus_lengths: slice 2: 698 pins in 10 buses
    bus_lengths: FAIL: bus credits is empty on slice 3

Routed lengths
--------------

No routed top exists yet, so the routed mode has not run on the top. Its
reading of routed wire was checked on the routed slice's DEF: the sum over
all nets was 375,192 um, against 375,191 um in the router's own log, and each
layer agreed within 1 um (M2 47,667, M3 72,437, M4 81,859, M5 82,726, M6
90,503). The tables of the routed mode were tried on a copy of the placed
top's DEF in which every net was given 1 um of M7 and 2 um of M5. Each net
then counted 3 um, split 33% and 67%, as it should. Given the placed DEF with
``--mode routed``, the script stops with ``FAIL: --mode routed, but no net of
the DEF has routed wire``.

Not checked
-----------

The layers that each bus takes, the routed lengths, and the hops' timing with
extracted parasitics and the clock tree wait for the routed top. The global
route's guides were counted only at the crossbar's faces, not along the
outer slices' M7 crossings.
