================================================
Run 09: routed layout with the reset bound fixed
================================================

The CI script ran again from a clean clone, of commit 7052127, whose constraints end the reset ports' bound at
clocked pins (run 08). All 15 steps passed in 25 minutes, of which the layout from synthesis to the final
stage took about 12.

Results
=======

The figures below come from the flow's final stage, with the kit's worst-case extraction rules at ss and
best-case rules at ff, and are compared with run 08.

=============================================== ===================== =====================
Figure                                          Run 08                Run 09
=============================================== ===================== =====================
placement, worst setup (ideal clocks)           +0.972 ns             +0.573 ns
after the clock trees, setup ss / hold ff       +0.475 / +0.101 ns    +0.144 / +0.100 ns
final, setup at ss, func                        -0.809 ns             -0.289 ns (1 endpoint)
final, hold at ff, func / shift                 +0.095 / +0.095 ns    +0.089 / +0.089 ns
final, setup at ss, shift                       +7.106 ns             +6.419 ns
clk_vec insertion at ss, skew                   4.48 to 5.20, 0.714   4.29 to 4.81, 0.524
clk_smp insertion at ss, skew                   3.30 to 3.99, 0.686   4.02 to 4.27, 0.245
clk_ahb insertion at ss, skew                   3.58 to 3.74, 0.163   3.32 to 3.54, 0.220
router violations, antennas, unrouted nets      0, 0, 0               0, 0, 0
unconstrained endpoints, func                   12                    0
slew and capacitance misses                     132, 94 pins          88, 96 pins
wire length (met1 to met4)                      5.35 m                5.22 m
utilization, cells over the core less SRAMs     66.1%                 66.1%
=============================================== ===================== =====================

Failing path
============

One endpoint misses at ss. It is the port-0 read data of channel 4's waveform buffer, the macro at the east end
of the south row, whose read-data registers are placed far from its pins::

   Startpoint: g_channel[4].u_channel.u_source.u_wave_buffer.u_macro
               (falling edge-triggered flip-flop clocked by clk_vec)
   Endpoint: g_channel[4].u_channel.u_source.u_wave_buffer.p0_rdata[11]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_vec)
                                       -0.289   slack (VIOLATED)

Read data leaves the macro about half a cycle after the edge, so the wire to the register has about 2.7 ns,
and the same pins break their 27.6 fF capacitance limit. The next step is to hold each wrapper's read-data
registers beside their macro's data pins and to repair timing and design rules after detailed routing. The
miss stands in the pending list.
