==================================================================
Runs 37 to 41: slew of the port-repair layout closed, and signed off
==================================================================

Run 36, the first layout of the RTL with the port-fault repairs, failed the sign-off on slew: 235 pins over
0.5 ns at ss, 214 in the flow's final stage, because the routed repair's timing rounds that buffer the nets
behind them lost setup and were undone (``36_port_repairs.rst``). Runs 37 to 40 found the three causes and
mended them in the flow, and run 41 signed the result off. The RTL, the constraints and the testbench are
those of run 36; only ``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl`` and the pending list
changed.

Runs 37 to 40 are layouts in working clones at eight threads. Run 37 rebuilt commit d81bcb7 from an empty
``build/``; runs 38 to 40 each applied one flow change ahead of its commit and started from the stage that it
changes, with the earlier stages' databases copied from the run before. The flow files of run 40 equal those
of commit a42f114 (compared file by file). Run 41 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 6bfa16c with an empty ``build/``.

======= =============================== ========================= ============== ====== ===================
Run     Flow                            Started from              Setup at ss    Hold   Slew pins (final
                                                                  (final stage)  at ff  stage)
======= =============================== ========================= ============== ====== ===================
37      commit d81bcb7 (run 36's)       empty ``build/``          +0.283 ns      +0.048 214
38      scan stitching, commit 40f5498  scan stitching stage      +0.179 ns      +0.085 12 (one clock net)
39      tree stage, commit 1f99a45      tree stage                +0.088 ns      +0.093 2 (one data net)
40      routed repair, commit a42f114   routed repair             +0.092 ns      +0.093 0
======= =============================== ========================= ============== ====== ===================

Setup and hold are OpenROAD's on the sign-off's extraction in the final stage. Run 37 repeated run 36
exactly (the same final stage figures and the same undone rounds), so the runs below compare against it.

The scan hop behind the undone rounds
=====================================

The routed repair's rounds on run 37 were undone at setup -0.442, -0.546 and -0.433 ns, as on run 36. The
stitching stage had laid the three domains end to end in curve order, and each domain runs along the curve
from one end of the die to the other, so chain 4 went from channel 3's ``dac_data[15]`` at (2213, 400) um to
the lockup flop ``scan_lockup_6`` and on to channel 0's waveform read data at (491, 329) um: a 1.7 mm hop on
three ``buf_12`` round the SRAM row. Its first part is a half-cycle ``clk_smp`` path into a falling-edge flop
with 0.47 ns of setup time, whose clock arrives 0.545 ns before the launch clock, at +0.830 ns on the routed
wires. A scratch probe on run 37's routed database (``repair_design`` at 0.88 of the limit on the extracted
wires, not routed) rebuilt that hop from three repeaters into eight and took the path to +0.430 ns, so every
round that mended the slew nets round the SRAMs took this path with it.

The stitching stage now joins a domain in reverse where its last flop lies nearer the end of the chains so
far than its first one (commit 40f5498). On run 38 ``clk_smp`` joined ``clk_ahb`` in curve order 822 um
from it, and ``clk_vec`` joined ``clk_smp`` in reverse 209 um from it; the chains keep 16 lengths of 1224
to 1227 flops and seven lockup flops. The rounds were then kept:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.448, total 0.000, hold slack 0.058, pins at or over limits 322.
   [INFO RCX-0911] Round 1 kept: setup slack 0.088, total 0.000, hold slack 0.097, pins at or over limits 120.
   [INFO RCX-0911] Round 2 kept: setup slack 0.087, total 0.000, hold slack 0.097, pins at or over limits 28.
   [INFO RCX-0911] Round 3 kept: setup slack 0.087, total 0.000, hold slack 0.097, pins at or over limits 24.

The gate root across an SRAM
============================

Run 38's final stage left 11 pins at 0.65 ns on one net, ``clk_vec_root_3_south_gates_net``: a ``clkbuf_16``
in the gap west of channel 4's waveform buffer with 1,831 um of wire to ten clock gates. The tree stage had
split the gate regions on the gates' places after repair, when the port-1 gate of channel 4's waveform
buffer stood in that gap at (2225, 60) um; the tree builder then moved it towards the SRAM's clock pin, to
(2659, 41) um on the core edge east of the SRAM, and the net went round the SRAM. The tree stage now looks at
each gate root after the build and moves the loads that an SRAM parts from the root, along their row, to a
root of their own beside them on a tap of their own at the old root's tap, as it does for a region piece
beyond the tap span (commit 1f99a45). On run 39 two roots were parted, that gate and one load of the root of
gap 3's south gates:

.. code-block:: text

   cts gate root clk_vec_root_3_south_gates: 1 loads beyond an SRAM to clk_vec_root_3_south_gates_parted_0 at 2665 42 um
   cts gate root clk_vec_root_2_south_gates: 1 loads beyond an SRAM to clk_vec_root_2_south_gates_parted_0 at 1129 224 um

The last sizing pass on the wrong extraction
============================================

Run 39's final stage left two pins at 0.52 and 0.50 ns on the net of ``load_slew67969``, a ``buf_4`` that the
timing rounds had put at the south core edge. The routed repair's last sizing pass, which judges pins on the
extraction that the reports use, had read no pin over 0.475 ns: the timing rounds leave the router's own
extraction loaded, and the pass read that one. Both sizing passes now load the reports' extraction first
(commit a42f114). On run 40 the last pass found four pins over 0.475 ns and sized that driver to ``buf_6``;
two pins over 0.475 ns stayed on drivers at their largest size, and none over the limit:

.. code-block:: text

   eco round_1 slew drivers: load_slew67969 sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_6
   eco round_1 slew drivers: 4 pins over 0.475 ns, 3 drivers, 1 sized
   eco round_2 slew drivers: 2 pins over 0.475 ns, 2 drivers, 0 sized
   final tonale_mss:electrical:slew                       0

``signoff run --only slack,electrical`` on run 40 passed slack (48 of 48 items, setup +0.092 ns at ss, hold
+0.093 ns at ff) and every electrical item but the pending slew row, which it asked to remove:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 316 s
           fail pending/slew*: nothing fails under the pending row tonale_mss:electrical:slew*: remove the row
   PASS  slack        48 of 48 items passed, 317 s

The row went (commit 6bfa16c), and with it the ``clk_ahb`` skew row, which the clock check reads as met on
run 40 (0.227 ns at ss).

Clock skew
==========

The flow's clock figures on run 40 are below, against run 36. ``clk_vec`` is worse at both corners: its
latest registers are the spare flops of groups 0 to 2 in the strip west of channel 0's waveform buffer
(4.05 ns at ss), on a leaf that the tree builder put in that strip and fed from the root in the gap east of
the SRAM, and next channel 0's interpolator registers (3.91 ns). The design plan's 0.30 and 0.15 ns stay
missed for ``clk_vec`` and in ``signoff/pending``; ``clk_ahb`` now meets them.

=========== ======================= =======================
Clock       Run 36, skew ss / ff    Run 40, skew ss / ff
=========== ======================= =======================
``clk_vec`` 0.523 / 0.204 ns        0.760 / 0.296 ns
``clk_smp`` 0.211 / 0.099 ns        0.292 / 0.116 ns
``clk_ahb`` 0.480 / 0.136 ns        0.227 / 0.115 ns
=========== ======================= =======================

Run 41: whole sign-off
======================

Run 41 rebuilt the layout of commit 6bfa16c from an empty ``build/`` in about 27 minutes to the GDS, and its
final DEF equals run 40's apart from the header lines. The sign-off command took about 35 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  macros       7 of 7 items passed, 153 s
   PASS  placement    4 of 4 items passed, 212 s
   PASS  crossings    7 of 7 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  electrical   19 of 19 items passed, 299 s
   PASS  slack        48 of 48 items passed, 312 s
   PASS  corners      12 of 12 items passed, 312 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  clocks       22 of 22 items passed, 606 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  sdc          22 of 22 items passed, 607 s
   PASS  gatesim      22 of 22 items passed, 628 s
   PASS  power        5 of 5 items passed, 677 s
   PASS  ir           2 of 2 items passed, 775 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  lvs          10 of 10 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=97018 ... cell_area_um2=1.342e+06 wire_length_um=5.3149e+06 power_mw=222.31
            period_ns=9.09 setup_slack_ns=0.091898 hold_slack_ns=0.093395 ...
   SIGNOFF PASS tonale_mss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote, ``runs/signoff.csv``, is committed. Its power figure breaks down as 55.96 mW in the
clock network, 90.51 mW in sequential cells, 31.61 mW in combinational cells and 44.23 mW in the SRAMs (four
of them the specification's 4.0 mW a macro), with a static IR drop of 0.87%.

The project's own checks after it:

.. code-block:: text

   excluded_cells 0
   xprop-sim: PASS no unknown control output after reset, CHANNELS=5
   scan-sim: PASS 16 chains, 128 bits each
   check-clocks: PASS every figure read, 2 pending miss(es)
   check-shift-skew: PASS 7 crossing scan paths, worst hold slack 19.592 ns, port skew 0.50 ns
   check-scan-enable: PASS scan_en settles at every SCE pin, 15.795 ns inside the bound at the closest
   check-views-abstract: PASS size, 399 pins and the obstruction of met1, met2, met3, met4 as required
   insertion clk_vec  model 3.216 to 3.976, middle 3.596, flat mean 3.440, off by 0.156 ns: missed
   check-views-model: FAIL 1 figure(s) of the slow model off or missing
   check-views-model: PASS 698 arcs within 0.010 ns and every clock insertion within 0.075 ns at fast
   check-views-pins: PASS 399 ports on the committed edges, layers and order
   port-slack func/ss_100C_1v60    outputs setup +0.0914 (cnv_dac_data[24])
   port-slack func/ff_n40C_1v95    outputs hold  +0.2011 (cnv_dac_data[72])
   spare-report: PASS 95 groups, 571 lattice buffers, 1.77% of the placed cells, reach 148.7 and 49.1 um

The route check passed every row. ``make signoff`` ended with status 1 on the slow timing model: its
``clk_vec`` insertion, the middle of the earliest and latest clock tree paths (3.216 and 3.976 ns), lies
0.156 ns above the flat block's mean arrival, against the check's 0.150 ns. The late end is the spare flops
of groups 0 to 2 above (4.05 ns in the clock check); on run 36 the check passed at slow. The clock check read
``clk_vec`` skew 0.762 and 0.296 ns, which the pending list names with the cause. The worst port slack under
the hand-off constraints is +0.091 ns at ss and +0.201 ns at ff, in the functional mode.

``.ci/run`` in a clean clone of commit 6bfa16c with an empty ``HOME`` passed 20 of 20 steps in 2,000 s, and
its final DEF equals run 41's apart from the header lines.

Commit 3dc246a makes the tree stage's two loops over sink positions one procedure. The tree stage rerun with
it on run 41's repair database wrote a DEF equal to run 41's, and ``.ci/run`` in a clean clone of commit
b51b8d8 with an empty ``HOME`` passed 20 of 20 steps in 2,013 s with run 41's final DEF again.

Against run 36
==============

=================================== ====================== ======================
Figure                              Run 36                 Run 41
=================================== ====================== ======================
sign-off verdict                    SIGNOFF FAIL           SIGNOFF PASS
slew pins over the limit at ss      235                    0
setup at ss, sign-off               +0.283 ns              +0.092 ns
hold at ff, sign-off                +0.048 ns              +0.093 ns
standard-cell area                  1,319,618 um2          1,342,010 um2
power                               217.20 mW              222.31 mW
static IR drop                      0.85%                  0.87%
port slack, hand-off constraints    +0.544 / +0.163 ns     +0.091 / +0.201 ns
skew at ss, clk_vec / smp / ahb     0.523 / 0.211 / 0.480  0.762 / 0.293 / 0.227
mean insertion at ss                3.380, 3.368, 3.330 ns 3.516, 3.381, 3.424 ns
=================================== ====================== ======================

Against run 36 the layout holds 22,400 um2 more cells and draws 5.1 mW more, and at 222.31 mW it misses the
release target of 220 mW for the bench workload by 2.31 mW, which no check of the sign-off or of the project
judges. To find where, commit d81bcb7 was laid out again from an empty ``build/`` at eight threads (its final
stage read run 36's figures: setup +0.283 ns, 214 slew pins) and ``signoff run --only power`` gave 217.2 mW
on it. The power report's instances, grouped by name and cell:

=============================================== ================= =================
Group                                           Run 36 rebuild    Run 41
=============================================== ================= =================
clock network (buffers, delay cells, gates)     2,506 cells,      2,873 cells,
                                                51.73 mW          56.20 mW
registers                                       89.59 mW          89.63 mW
repair cells (``load_slew``, ``rebuffer``,      30,759 cells,     32,654 cells,
``split``, ``remap``)                           16.15 mW          16.81 mW
hold buffers                                    282 cells,        2,132 cells,
                                                0.10 mW           0.27 mW
other logic, spares, antennas, SRAM internals   19.63 mW          19.40 mW
=============================================== ================= =================

The sign-off's own split gives the clock network 51.53 and 55.96 mW. Most of the rise is in the clock trees:
the tree builder made 1,379 leaf buffers on run 41's placement against 1,119 on run 36's, for 340 branches
against 318, with the same 18,475 region sinks. Repair cells and hold buffers add about 0.8 mW together. Why the builder made 260 more leaves on the new placement was not found, and no trial
of a lower power has been run.
