==============================================================
Run 24: release 1.1, make signoff from a clean clone
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit d6efa3e with an empty ``build/``:
synthesis, the layout with eight threads, the GDS, the whole sign-off command with twelve cores and
``--record``, and the own checks. The clone rebuilt the final layout of run 23 bit for bit (the same final
DEF), so the picture of the README, drawn from run 23, shows it. The sign-off command's verdict:

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, antenna, macros, coverage, crossings, placement,
         equiv, parasitics, electrical, slack, corners, rtl, gatesim, mutants, power, exceptions, clocks,
         constrained, sdc, ir, routing, lvs, drc (66 minutes), goals
   N/A   rebuilt, frozen, levels, faults, record (16 figures were written to runs/signoff.csv)
   figures: bench_throughput_pct=100 bench_source_latency_cycles=12 synth_cells=96716
            die_area_um2=4.9173e+06 core_area_um2=4.822e+06 cell_area_um2=1.3004e+06
            wire_length_um=5.1758e+06 power_mw=213.26 period_ns=9.09 setup_slack_ns=0.1154
            hold_slack_ns=0.046259 timed_endpoints=1.0208e+05 exceptions=21 excepted_endpoints=9989
            max_delays_ns=63.5 die_aspect=1.4984
   SIGNOFF PASS tonale_mss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's rules on the merged GDS with the SRAMs as black boxes, not checked inside, and without a
density check, and LVS compared it with the SRAMs as black boxes. Static IR drop was 0.83% on VPWR and 0.82%
on VGND. Power at the bench workload is an estimate, since the SRAMs have a typical view only; the clock
network takes 47.74 mW of it in 2,123 instances (``scripts/clock_power.py`` on the sign-off's power
report).

1. Against release 1.0
======================

============================================ ========================= =========================
Figure                                       Release 1.1 (run 24)      Release 1.0 (run 18)
============================================ ========================= =========================
mean insertion at ss, own clock check        3.538, 3.544, 3.499 ns    6.291, 6.219, 6.332 ns
mean insertion at ff                         1.314, 1.310, 1.283 ns    2.258, 2.244, 2.255 ns
skew at ss                                   0.505, 0.178, 0.446 ns    0.350, 0.249, 0.222 ns
skew at ff                                   0.178, 0.106, 0.155 ns    0.110, 0.056, 0.108 ns
clock buffers and delay cells                1,961                     2,124
their area                                   29,864 um2                37,210 um2
stages from pin to register                  7 to 10                   16 to 23
setup at ss, sign-off                        +0.115 ns                +0.085 ns
hold at ff, both modes, sign-off             +0.046 ns                 +0.052 ns
worst port slack, hand-off constraints       +0.038 ns ss, +0.156 ff   -0.222 ns ss
power at the bench workload                  213.26 mW                220.04 mW
clock-network power                          47.74 mW                  53.70 mW
static IR drop, VPWR / VGND                  0.83% / 0.82%             0.86% / 0.84%
``scan_en`` worst arrival at ss              8.541 ns                  9.429 ns
============================================ ========================= =========================

The clock figures are given clock by clock in the order ``clk_vec``, ``clk_smp``, ``clk_ahb``. The clock
buffers, their area and the stages come from ``scripts/tree_figures.tcl`` on the final database. Release
1.0's clock-network power and its stages were measured on its layout rebuilt from commit 68907e4 (runs 19
to 21).

2. Own checks
=============

After the sign-off command, ``make signoff`` ran the project's own checks on the same layout:

======================== ========================================================================= =======
Check                    Result                                                                    Verdict
======================== ========================================================================= =======
excluded cells           0 in the final netlist                                                    pass
four-state reset         no unknown control output after reset, five channels                      pass
scan shift               16 chains, 128 bits each, through the routed netlist                      pass
clock trees              every figure read; skews of ``clk_vec`` and ``clk_ahb`` at ss and ff      pass
                         missed and pending (0.505 / 0.178 and 0.446 / 0.155 ns)
floorplan and pin order  0 misses                                                                  pass
shift skew               7 crossing scan paths, worst hold slack 19.569 ns at 0.5 ns port skew     pass
scan enable              settles at every scan-enable pin, 20.342 ns inside the bound              pass
route check              clean, 0 pending; setup +0.115 ns, hold +0.046 ns, no clock pin over      pass
                         150 ps at tt
views                    abstract, both models (worst arc 8.3 ps at ss, 3.4 ps at ff) and the      pass
                         pin order
port slack (report)      worst +0.038 ns (``cnv_dac_data[24]`` setup at ss)                        --
======================== ========================================================================= =======

``make signoff`` ended with status 0 after 112 minutes (6,730 s): about 35 for synthesis, the layout and the
GDS, about 67 for the sign-off command, 66 of them in its DRC check, and the rest for the own checks. The
crossing-hold report, which ``make signoff`` does not run, was read on the same layout (run 23's DEF):
+0.046 ns at ff with the clock pins together, 1,571 of 3,359 endpoints short by up to 0.454 ns with one pin
0.5 ns late.

3. Release bars
===============

The release bars ran as a whole sign-off of their own, ``signoff run --release`` with ten cores, in the same
clone on the same layout, after the record had been committed (commit fb01d45), since the command compares a
release's figures with the record and will not write the record in the same run. Nothing was open:

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, antenna, macros, coverage, crossings, placement,
         equiv, parasitics, electrical, slack, corners, rtl, gatesim, mutants, power, exceptions, clocks,
         constrained, sdc, ir, routing, lvs, drc (71 minutes), goals, record (18 of 18 items)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS tonale_mss: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 4,271 s and its figures equal those of the record run.

4. CI on the release commit
===========================

``.ci/run`` ran in a clean clone of commit fb01d45, the release commit, with an empty ``HOME`` and no other
environment than ``PATH`` (``env -i PATH=... HOME= bash .ci/run``), beside the release bars: 18 steps
passed and none failed, in 2,353 s (39 minutes; the layout's route step 2,049 s of it). Its final layout
had the same DEF as run 24, and its route check read setup +0.115 ns and no clock pin over 150 ps at tt.
