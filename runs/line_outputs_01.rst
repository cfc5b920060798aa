Line outputs 01: each line output from a register beside its pin
=================================================================

Flat timing missed setup at SS on the egress data outputs (flat timing 02).
Every line output of the slice left through the same path, register QN,
``INVx1``, a port buffer (``BUFx2`` or ``BUFx3``) and the pin, and the
timing-driven placer had pulled the registers towards their input logic, so
the port buffer drove a long wire to the pin. The figures below are from the
routed slice of sign-off 06 (before) and from the slice of commit 70f4045
with ``flow/hxc_slice/line_outputs.tcl``, built from an empty ``build/``
(after). Clock-to-output is from the slice's clock pin in the timing view, at
40 ps of clock slew and the pin's load (4 fF).

======================  ==================  ==================  ===============
Output                  SS view (ps)        FF view (ps)        Register to pin
                        before, after       before, after       (um) before,
                                                                after
======================  ==================  ==================  ===============
``egr_data``, least,    403 / 426 / 478,    210 / 221 / 246,    3.8 / 24.8 /
median and greatest     337 / 350 / 376     189 / 196 / 209     58.0, 1.6 /
                                                                4.9 / 10.0
``egr_err``             447, 341            229, 185            29.2, 10.0
``egr_sof``             481, 339            274, 185            119.3, 1.6
``egr_valid``           466, 340            236, 186            30.7, 3.2
``ing_sof``             456, 336            250, 184            112.1, 7.1
``ing_frame``           503, 394            268, 217            128.0, 3.3
``ing_ready``           496, 434            254, 229            85.2, 5.3
======================  ==================  ==================  ===============

``ing_frame`` and ``ing_ready`` also fed the slice's logic from the same
register, so in that build they kept a port buffer. The RTL now gives the
logic a copy of each register (``ingress_frame`` in the slice timer,
``port_ready`` in the ingress), so that every line output register drives its
port alone.

The script walks back from each line output port through at most the port
buffer and the inverter to a register, and stops on any other shape. It
removes the port buffer, makes the register an LVT ``SDFHx1``, packs it and
its inverter in the row nearest the pin, inverter first, and sizes the
inverter for the most slack at the pin's load (``INVx2`` on all 260). An
``SDFHx4`` register was about 19 ps faster, but the slice's tree then came
out 30 ps longer (latency 273 to 284 ps against 241 to 247 ps), and the top's
stations follow that latency.

A first build without the chain buffers had hold repair put a buffer between
a register and its inverter on 7 ports, up to 18 ps at FF, on ports that met
hold by 12 ps or more. Keeping the driver alone did not stop it; keeping the
net from register to inverter, and giving each register's scan step a buffer
of its own, did.

===============================  ==========  ==========
Slice, flow's final report       Before      After
===============================  ==========  ==========
Worst setup at SS                +15.4 ps    +16.3 ps
Worst hold at FF                 +12.0 ps    +7.4 ps
Mean register clock arrival,     238.5 /     233.0 /
SS / FF                          129.3 ps    130.4 ps
Router violations                0           0
SLVT share                       6.5%        10.8%
Placed cells                     23,086      22,652
===============================  ==========  ==========

On that build the slice's equivalence check passed and all 8 scan chains
shifted. The script was seen to stop with an error on three bad port
patterns (none matching, ``scan_out*``, ``fab_credit``). Flat timing of that
build was not run; the assembled design is timed in top clock 01. The
worst hold fell to +7.4 ps, at a scan input inside the line output block,
above the flow's 6 ps margin.
