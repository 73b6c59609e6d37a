==========================================================
Run 16: clock trees cut every 300 um, upper nets on met3-4
==========================================================

The flow of commit 5dedc30: run 15's flow with a buffer at least every 300 um in the clock trees and the
clock nets that reach no register or macro routed on met3 and met4. Netlist of the RTL freeze. The layout
reached the final stage in 39 minutes with eight threads. This is the layout that CI builds from that commit.

Flow
====

=============================================== ===================== =====================
Figure                                          Run 15                Run 16
=============================================== ===================== =====================
after the trees, setup ss / hold ff             +0.378 / +0.100 ns    +0.026 / +0.100 ns
clk_vec insertion at ss, after the tree         4.68 ns (mean)        5.96 ns (mean)
clk_vec skew at ss, after the tree              0.33 ns               0.20 ns
first global route, setup at ss                 +0.278 ns             -0.060 ns
repair round on global routes                   kept, -0.302 ns       undone, routes overflowed
detailed route, setup at ss / hold at ff        -0.650 / +0.072 ns    +0.031 / -0.078 ns (shift)
repair on the routed layout                     four rounds undone    rounds 1 and 3 kept
final, setup at ss / hold at ff                 -0.650 / +0.056 ns    +0.075 / +0.094 ns
clk_vec skew at ss, final                       1.69 ns               0.33 ns
clk_smp, clk_ahb skew at ss, final              0.31, 0.27 ns         0.26, 0.36 ns
slew misses (flow's count)                      146                   13
router violations, antennas, unrouted nets      0, 0, 0               0, 0, 0
wire length                                     5.17 m                5.10 m
=============================================== ===================== =====================

The shorter tree segments cost about 1.3 ns of insertion, which the balanced roots of ``clk_smp`` and
``clk_ahb`` follow, but the routed tree keeps its shape: the skew grows by 0.12 ns in routing instead of
1.36 ns. With the late clock gone the repair on the routed layout keeps two rounds and closes setup and hold
in the flow.

Sign-off
========

The sign-off command then ran its slack, electrical, clock, antenna and placement checks on the final DEF of
run 16, with three cores. The verdicts and failing items are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  electrical   12 of 19 items passed
         slew/func/ss_100C_1v60: 822 pins over; worst ...u_address.access_index[9]$_DFFE_PP_/SCE 4.387 ns
         port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hsize[0], [1], [2]
   FAIL  slack        48 of 49 items passed (the failing item is the pending setup row, now removed)
   FAIL  clocks       20 of 23 items passed (one failing item is a pending row, now removed)
         slew/func/tt_025C_1v80: 332.18 ps (at most 150), ...u_correction.product_carry[14]$_DFF_P_/CLK;
         20 of 19272 pins over
   figures: setup_slack_ns=0.093243 hold_slack_ns=0.093527

Setup and hold pass in both modes at every corner, and the port-register skews are within their limits. 589
of the slew pins are scan-enable pins. Both modes hold ``scan_en`` constant, so repair in the flow does not
time those nets, and buffering them on nets under case analysis did not reach the tree's inner nets.

