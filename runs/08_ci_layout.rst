=====================================
Run 08: the CI flow's routed layout
=====================================

The CI script ran from a clean clone of commit af3f22f, with an empty HOME and eight threads for the layout.
It is the first layout of the RTL after the testbench fixes (94,792 cells) with the corrected crossing bounds.
The layout went from synthesis to the final stage in about 13 minutes, and the whole CI run took about 27.

Results
=======

The figures below come from the flow's final stage, on parasitics extracted with the kit's worst-case rules
at ss and best-case rules at ff.

=============================================== =====================
Figure                                          Value
=============================================== =====================
placement, worst setup (ideal clocks)           +0.972 ns
after the clock trees, setup ss / hold ff       +0.475 / +0.101 ns
final, setup at ss, func                        -0.809 ns, TNS -5.38
final, hold at ff, func / shift                 +0.095 / +0.095 ns
final, setup at ss, shift                       +7.106 ns
clk_vec insertion at ss, skew                   4.48 to 5.20 ns, 0.714 ns
clk_smp insertion at ss, skew                   3.30 to 3.99 ns, 0.686 ns
clk_ahb insertion at ss, skew                   3.58 to 3.74 ns, 0.163 ns
router violations, antennas, unrouted nets      0, 0, 0
cells outside the restricted list               0
slew and capacitance misses                     132 pins, 94 pins
wire length (met1 to met4)                      5.35 m
utilization, cells over the core less SRAMs     66.1%
=============================================== =====================

Failing paths
=============

All ten setup misses at ss ran from ``rst_smp_n`` to the test-mode bypass inputs of the reset synchronizers,
which case analysis switches off in the functional mode. The bound on the reset ports had no end point, so
those dead inputs became path ends::

   Startpoint: rst_smp_n (input port)
   Endpoint: _0558_/A0 (internal path endpoint)
                            4.500    4.500   max_delay
                                    -0.809   slack (VIOLATED)

The bound now ends at pins of the three clocks (commit 7052127). No register-to-register path missed.

The worst slew misses are the data inputs of channel 4's waveform buffer (up to 3.27 ns against 0.5 ns) and
the SRAM read-data pins, which drive up to 401 fF against their Liberty limit of 27.6 fF. No repair runs after
detailed routing yet, and the read-data registers are not yet held next to the macro pins.

Two own checks failed in this run and were mended: the floorplan check did not trace scan links through the
``bufbuf`` cells that repair inserts and asked for soft blockages that the flow no longer places in wide gaps,
and the shift-skew check read wire settings that the flow had dropped.

Not run here: the whole sign-off (DRC, LVS, IR drop, power, crossings, gate-level simulation), the hand-off
views and the GDS.
