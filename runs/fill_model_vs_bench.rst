Cell fill: model against bench
==============================

The requirement is that, with half of every calendar TDM and saturated
uniform cells, cells fill at least 85% of the free egress slots. Both the
reference model and the testbench measure it.

=======================  ==========================  ============================
Item                     Model (``python3 -m         Bench (``+test=workload``)
                         model.fill``)
=======================  ==========================  ============================
Calendar                 odd slots TDM, egress e     odd slots TDM, egress e from
                         from bank (t + e) mod 8     bank (t / 2 + e) mod 8
Cells                    every free ingress cycle,   every free ingress cycle,
                         uniform egress              uniform egress
Credits                  32, returned 1 cycle after  32, returned by the
                         the word                    downstream model
Window                   frames 5 to 36 after        8 frames after 2 frames
                         enable                      without cells
Cell fill                97.56%                      95.8%
Egress throughput        not computed                2,709.5 Gb/s
=======================  ==========================  ============================

Both are well above 85%. The model's figure grows with time (91.7% over the
first 4 frames after enable, 99.1% over frames 121 to 128) because the
offered load equals the free slots exactly and the rings fill up. The bench's
shorter window starts sooner after the cells start, which accounts for most
of the difference. The model reserves one credit per requesting egress, as
the RTL does.
