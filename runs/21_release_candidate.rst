=======================================================================
Run 21: routed layout of the 1.1 trees, sign-off slack and electrical
=======================================================================

Tree Q of run 19 routed, repaired and finished by the flow of commit 19f4fba with eight threads, on the
placement of release 1.0: the gate roots on taps of their own, the routed repair at 0.90 of the slew limit,
and the scan-enable rounds with every other net held. The sign-off command ran its slack and electrical
checks on the final layout, and its power check, and the project's clock and scan-enable checks read it. The whole sign-off and the
views were not run on it.

1. Sign-off
===========

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=9.09 setup_slack_ns=0.11568 hold_slack_ns=0.067983
   SIGNOFF PARTIAL dev19 (not signed off): 2 passed; the other checks not run

The power check gave 212.98 mW at the bench workload (tt_025C_1v80, an estimate, since the SRAMs have a
typical view only), 47.46 mW of it in the clock network. The same check on release 1.0, rebuilt from commit
68907e4, gave 220.04 mW and 53.70 mW.

Setup at ss_100C_1v60 is +0.116 ns against +0.085 ns for release 1.0, and hold at ff_n40C_1v95 +0.068 ns
against +0.052 ns. The flow's final stage read -0.014 ns, on the converter output ``cnv_dac_data[24]``: on
output ports the flow's timer takes the reference register's early latency and adds the reconvergence
credit, where the sign-off takes its late latency, so the flow reads outputs 0.10 to 0.36 ns late. Its
internal paths agree with the sign-off within 0.001 ns. The flow's route check fails on that negative
slack, which the pending list does not name, so ``make ci`` and ``make signoff`` fail there on this flow.

A repair margin of 0.06 ns in place of 0.02 ns was tried on the same routed database: the flow then read
+0.063 ns, but two of the four rounds were undone, and 31 pins kept up to 0.97 ns of slew against the 0.5 ns
limit, which the sign-off's electrical check would fail. The margin stays at 0.02 ns.

2. Clock trees
==============

The own clock check gave the figures below at the rising-edge registers, against release 1.0 (run 18
layout, rebuilt from commit 68907e4).

================================ ============== ============== ============== ==============
Figure                           ``clk_vec``    ``clk_smp``    ``clk_ahb``    release 1.0
================================ ============== ============== ============== ==============
mean insertion, ss               3.539 ns       3.548 ns       3.497 ns       6.291, 6.219, 6.332
skew, ss                         0.485 ns       0.173 ns       0.325 ns       0.350, 0.249, 0.222
mean insertion, ff               1.314 ns       1.312 ns       1.282 ns       2.258, 2.244, 2.255
skew, ff                         0.177 ns       0.100 ns       0.122 ns       0.110, 0.056, 0.108
difference to ``clk_vec``, ss    --             0.009 ns       0.042 ns       0.072, 0.041
clock buffers                    1,239          314            399            1,445, 378, 301
their area                       20,395 um2     4,581 um2      4,317 um2      25,885, 5,650, 5,675
stages from pin to register      7 to 9         7 to 9         7 to 9         16 to 19, 20, 22 to 23
================================ ============== ============== ============== ==============

The tree stage read 0.297 ns of ``clk_vec`` skew at ss and global routing 0.374 ns. The latest registers
after routing are those of the wave and capture buffers' read-data gates, whose registers lie on both sides
of an SRAM, so that the builder keeps two levels below the gate (0.38 ns after the mean). The earliest are
branches left up to 0.16 ns before the target, since the smallest delay cell gives 0.31 ns. The skews of
``clk_vec`` at both corners and of ``clk_ahb`` at ss stay in the pending list.

``scan_en`` reaches every scan-enable pin within 8.58 ns at ss, 19.909 ns inside its bound (own scan-enable
check). The hold repair of the tree stage added 109 buffers (1,156 in release 1.0).
