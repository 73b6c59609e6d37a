==================================================
Run 11: outer macro channels without a blockage
==================================================

Run 10 traced its setup and load misses to channel 4's waveform buffer, whose port-0 data pins faced the east
core edge with no room for a buffer. This run turned the last column's port-0 data west and kept a 50 um
channel between each outer column and the core edge. It also added the root buffers that balance the
``clk_smp`` and ``clk_ahb`` trees against ``clk_vec`` (plan, section 2.4). The flow was stopped in the route
stage. The netlist is that of the RTL freeze (96,726 cells, 19,265 registers), at commit 5fa6de5 with the
flow changes of commit 9950bd4 in progress.

Results
=======

The table compares the three steps with the same netlist: the flow of run 10, the new channels alone (trees
not balanced), and the new channels with the balanced roots.

=============================================== ============= ============= =============
Figure                                          Run 10 flow   Channels      Balanced
=============================================== ============= ============= =============
placement, capacitance and slew misses left     105 pins      3 pins        3 pins
after the trees, shift hold at ff (endpoints)   not run       -0.675 ns     -0.249 ns
                                                              (2,062)
hold buffers added behind the trees             not run       3,791         1,317
after the trees, setup ss / hold ff             not run       +0.031 /      +0.194 /
                                                              +0.010 ns     +0.101 ns
first global route, setup at ss                 not run       not run       -0.910 ns
overflow after the first repair round           not run       not run       7,498
=============================================== ============= ============= =============

Cause and fix
=============

The congestion report put the worst places in the two outer channels (x under 100 um and over 2,600 um) and
in the gap between columns 2 and 3. The placer had filled the outer channels with logic, so the read-data pins
that face them and the general logic competed for the same tracks, and nets ran under the macros through the
die margin. The outer channels now carry a soft blockage, like the gaps under 80 um, which keeps general logic
out and leaves room for the buffers of the pins (run 12).
