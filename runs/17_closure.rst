=====================================================================
Run 17: pin order, scan-enable distribution, port buffers, clock top
=====================================================================

The flow of commits 397a6a6 to 68907e4 on the netlist of the RTL freeze, with eight threads. It is the first layout
with the committed pin order, and it closes the open classes of run 16 at their causes. Each class below
gives the cause read from the reports, the fix and the figures before and after.

1. Scan enable
==============

The sign-off's slew report of run 16 named 589 scan-enable pins, worst 4.39 ns at ss_100C_1v60, behind
weak repeaters with wires of a millimetre or more:

.. code-block:: text

   rebuffer32274 sky130_fd_sc_hd__inv_1, output net: 6 loads, 461.9 um wide, 1391.6 um routed
   ...u_source.u_address.access_index[8]$_DFFE_PP_/SCE    0.500000    4.386727   -3.886728 (VIOLATED)

Timing-driven placement had replaced the tree of the stitch stage with 2,135 small repeaters, and no later
repair sized them, because both modes hold ``scan_en`` constant. The repair stage now takes those repeaters
out, splits the 19,427 scan-enable pins by halves of their bounding box into groups of at most 24 under a
``buf_4``, groups those by 16 under ``buf_8`` in the same way, and drives the top level from a ``buf_12``
beside the south port (1,092 buffers in three levels). The design rules are then repaired once with
``scan_en`` free of case analysis, and the distribution is kept as built from there on.

2. Port buffers
===============

Every signal port now gets a buffer from the buffering command, and the ports that it leaves out because
the functional mode holds them by case analysis (``scan_mode``, ``scan_in``) get one by query, 28 in all.
``scan_en`` has its root buffer.

3. Clock top and slew
=====================

Run 16's tree builder had copied the centre buffer of ``clk_vec`` eleven times over the die, all on the last
trunk net, 2.8 mm routed and 0.97 ns of slew at ss_100C_1v60. Copies of clock-network gates are now refused,
and the trunk ends in a two-level H whose four ends, at the quadrant centres, drive the registers of their
quadrant. The tree builder no longer pads the sample and fabric trees itself, since it overshot ``clk_vec``
by 0.41 ns; the balancing buffers at their roots do it. The aim for register clock slew went from 0.20 to
0.17 ns at ss_100C_1v60, for the 150 ps limit at tt.

The trees below were built on the placement of run 16 and routed globally, to choose the top. Figures are
the flow's, at ss_100C_1v60 for setup and insertion and at ff_n40C_1v95 for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - Tree
     - ``clk_vec`` insertion after the tree
     - skew ``clk_vec``, ``clk_smp``, ``clk_ahb`` at global route
     - setup / hold at global route
     - note
   * - run 16: cut every 300 um, copies allowed
     - 5.96 ns
     - 0.29, 0.22, 0.26 ns
     - -0.060 / +0.031 ns
     - last trunk net 0.97 ns slew
   * - cut every 300 um, no copies
     - 7.08 ns
     - 0.30, 0.15, 0.18 ns
     - -0.317 / +0.078 ns
     - 21 to 24 levels
   * - no cut, no copies
     - 5.31 ns
     - 0.60, 0.53, 0.20 ns
     - +0.003 / -0.077 ns
     - long nets detour round macros
   * - no cut, no copies, 30 sinks a leaf, ``clkbuf_16`` above
     - 4.97 ns
     - 0.53, 0.66, 0.21 ns
     - +0.319 / -0.159 ns
     - least insertion
   * - cut every 500 um, no copies
     - 5.81 ns
     - 1.36, 0.38, 0.18 ns
     - -0.168 / -0.475 ns
     -
   * - cut every 300 um, H to the quadrants, no copies
     - 5.74 ns
     - 0.25, 0.14, 0.27 ns
     - +0.250 / +0.072 ns
     - kept; ``clk_smp`` 0.46 ns late, padded by the builder

The tree with the least insertion gave the best setup at global route, but its skew at global route is
twice the 0.30 ns target, and its hold misses still had to be repaired; without the 300 um cut the longer
nets detour round the macro columns. The H top with the cut met the skew targets with the better setup of
the remaining trees, and was kept.

4. Repair on global routes
==========================

Run 17's first route stage ran its repair round on global routes: it buffered about 4,000 nets for slew
there, the new routes overflowed, and setup stood at -0.565 ns against +0.047 ns before the round, even with
the round taken back. The gate stopped the stage. The flow now runs no round there and repairs the routed
layout on its extracted parasitics instead.

5. Results
==========

The route, repair and final stages were run again on the same routed start as each fix above came in, and
the last of them (route, then the repair of commit 68907e4) is the layout that the release rebuilds. A clean
clone rebuilt the same placement, trees and routes bit for bit. The flow's figures of the final stage are
given below against run 16.

=============================================== ========================= =========================
Figure                                          Run 16                    Run 17
=============================================== ========================= =========================
after the trees, setup ss / hold ff             +0.026 / +0.100 ns        +0.172 / +0.100 ns
clk_vec insertion at ss, after the tree         5.96 ns (mean)            6.14 ns (mean)
first global route, setup ss / hold ff          -0.060 / +0.031 ns        +0.047 / +0.034 ns
detailed route, setup ss / hold ff              +0.031 / -0.078 ns        +0.048 / +0.019 ns
final, setup ss / hold ff (flow)                +0.075 / +0.094 ns        +0.016 / +0.019 ns
skew at ss, clk_vec, clk_smp, clk_ahb           0.33, 0.26, 0.36 ns       0.35, 0.25, 0.22 ns
mean insertion from clk_vec's, clk_smp, clk_ahb +0.18, +0.28 ns           -0.07, +0.04 ns
skew at ff, clk_vec, clk_smp, clk_ahb           0.14, 0.10, 0.13 ns       0.11, 0.06, 0.11 ns
slew misses in the flow, scan_en free           not read                  0
router violations, antennas, unrouted nets      0, 0, 0                   0, 0, 0
wire length                                     5.10 m                    5.24 m (detailed route)
standard cells without fill, decap and taps     127,986 (1,296,844 um2)   132,778 (1,332,452 um2)
=============================================== ========================= =========================

The sign-off command's slack, electrical, clock and antenna checks ran on the final layout of the repair
before the last one (run 17 with its routed repair at the constraints' slew limit), with six cores:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer12413/A 0.5085 ns (at most 0.5),
              ...u_capture.u_buffer.p1_rdata[30]$_DFFE_PP_/D 0.5017 ns (at most 0.5)
   PASS  slack        48 of 48 items passed
   FAIL  clocks       22 of 23 items passed
         fail pending/slew/*: nothing fails under the pending row tonale_mss:clocks:slew/*: remove the row
   figures: period_ns=9.09 setup_slack_ns=0.085372 hold_slack_ns=0.052168

Every clock item passed, clock-pin slew at tt included; the one failure was the stale pending row. The
sign-off read setup 0.068 ns better than the flow (+0.085 against +0.017) and slew up to 2% worse, so the
routed repair now works to a slew limit of 0.47 ns, which cleared those three pins at +0.022 ns of setup in
the flow. On that final layout the sign-off's slack and electrical checks then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=9.09 setup_slack_ns=0.084922 hold_slack_ns=0.052249

The ten worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 of each mode, from the sign-off's
reports, are in the record of the release run, whose layout this is.

The own clock check misses one target: the ``clk_vec`` skew at ss is 0.350 ns against 0.30 ns, 0.17 ns of it
added by routing. The latest leaves lie south-east of the centre between the source buffers of channels 2
and 3, where their drivers are reached up to 0.1 ns after the others, and leaf nets beside the macro columns
route up to twice their spans. It stays listed.
