=================================================
Runs 32 and 33: release 1.2 signed off (record)
=================================================

Run 32 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0cf3667 with an empty
``build/``, the flow of run 31's trial I. Its layout gave run 31's final figures again (setup +0.124 ns at
ss in OpenROAD, hold +0.039 ns, no slew pin in the final reports), and the sign-off command's slack and
electrical checks passed on every item but failed on the pending list itself: ``nothing fails under the
pending row ...: remove the row``, for the setup row and the slew row. The run was stopped during DRC, the
two rows were taken out of ``signoff/pending`` (commit 56ff6c2), and no record of run 32 was kept. The
release base of run 32 gave the same checksums as that of run 33.

Run 33 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 56ff6c2 beside the lock,
with an empty ``build/`` (a link to a folder outside the clone), at eight threads for the layout and twelve
for the sign-off. It rebuilt the layout from synthesis to the GDS in about 20 minutes, and the sign-off
command ran for about 38 minutes on it.

Sign-off command
================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  macros       7 of 7 items passed, 135 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  crossings    7 of 7 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        48 of 48 items passed, 261 s
   PASS  corners      12 of 12 items passed, 275 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  gatesim      22 of 22 items passed, 569 s
   PASS  clocks       22 of 22 items passed, 640 s
   PASS  exceptions   3 of 3 items passed, 640 s
   PASS  constrained  19 of 19 items passed, 640 s
   PASS  sdc          22 of 22 items passed, 640 s
   PASS  power        5 of 5 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  ir           2 of 2 items passed, 792 s
   PASS  routing      6 of 6 items passed, 865 s
   PASS  lvs          10 of 10 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tonale_mss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record, ``runs/signoff.csv``, was committed from the clone (commit b9e2bfb), and ``make base-record``
wrote ``tools/released_base.txt`` from the same build (commit d22eeba). The notes of the command are as on
run 30: the SRAMs are black boxes in DRC and LVS and have only a typical timing view, so their paths, power
and IR drop are estimates; DRC did not check density; mutants 18, 94 and 98 survive.

============================================ ============================= =============================
Figure                                       Run 33 (56ff6c2)              Release 1.1 (run 24)
============================================ ============================= =============================
setup at ss, sign-off                        +0.124 ns                     +0.115 ns
hold at ff, both modes, sign-off             +0.039 ns                     +0.046 ns
pins over the 0.5 ns slew limit, sign-off    0                             0
power at the bench workload, sign-off        218.88 mW (estimate)          213.26 mW
standard-cell area (clock check)             1,318,607 um2                 1,300,387 um2
wire length (sign-off record)                5.380 m                       5.176 m
timed endpoints                              102,096                       102,084
port slack, hand-off views, ss / ff          -0.033 / +0.150 ns            +0.038 / +0.156 ns
skew at ss, vec, smp, ahb (clock check)      0.571, 0.307, 0.367 ns        0.505, 0.178, 0.446 ns
skew at ff, vec, smp, ahb                    0.242, 0.115, 0.124 ns        0.178, 0.106, 0.155 ns
mean insertion at ss, vec, smp, ahb          3.342, 3.295, 3.212 ns        3.538, 3.544, 3.499 ns
mean insertion at ff, vec, smp, ahb          1.247, 1.225, 1.179 ns        1.314, 1.310, 1.283 ns
balance at ss, smp and ahb against vec       0.047, 0.130 ns               within 0.15 ns
spare cells                                  95 groups, 571 lattice        none
                                             buffers, 1.80% of the placed
                                             cells, reach 148.7 / 49.1 um
worst clock pin of a spare flop's leaf, tt   0.0716 ns                     none
router violations, antennas, wiring faults   0, 0, 0                       0, 0, 0
============================================ ============================= =============================

The worst setup endpoints at ss are two at +0.1240 ns: channel 1's averager, ``add_source[0]`` to
``write_sum[31]`` (the path of run 30's miss, still round the capture buffer, run 31), and channel 0's DAC
output ``cnv_dac_data[11]`` under the sign-off's port delays. The port-slack report reads the outputs under
the hand-off constraints, which count from the mean clock arrival; there ``cnv_dac_data[11]`` misses by
0.0326 ns at ss, channel 0's DAC data about 2.2 mm from the east edge. Its inputs keep +0.461 ns of setup
at ss and +0.150 ns of hold at ff.

Own checks
==========

``make signoff`` ran the project's own checks after the sign-off command and ended with status 0.

================================= =======================================================================
Check                             Result on run 33
================================= =======================================================================
excluded cells                    0 of 239,447 instances, spare cells included
four-state reset simulation       PASS
scan shift, 16 chains             PASS, 128 bits each
floorplan, pin order and scan     0 misses, 0 pending
shift hold with skewed pins       PASS, worst 19.711 ns at 0.5 ns of port skew
scan enable                       PASS, 19.555 ns inside the bound at the closest pin
clock check                       PASS with four pending misses: the skews of ``clk_vec`` at ss and ff,
                                  ``clk_smp`` at ss and ``clk_ahb`` at ss; insertion and balance met
route check                       clean, 0 pending
hand-off views                    PASS: abstract with 399 pins, both models (698 arcs within 0.010 ns),
                                  pin order
port-slack report                 reported (no pass or fail): outputs -0.0326 ns at ss
spare report                      PASS: 95 groups, 571 lattice buffers, 1.80% of the placed cells, reach
                                  148.7 and 49.1 um
================================= =======================================================================

The picture, ``runs/layout.png``, is that of run 33, made by ``make picture`` in the clone.
