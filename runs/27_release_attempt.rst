===================================================
Run 27: the release attempt of 1.2
===================================================

``make signoff`` with ``--record`` ran in a clean clone of commit cca9a8d with an empty ``build/``: the flow of
run 26 with the spare ``xor2_2``'s B tied high, the route gate at -0.30 ns, and the tree nets at ss sized in
rounds with copies beside their drivers. The layout passed the route gate (-0.195 ns at global routing, on a
clock gate's enable) and reached the final stage, whose figures failed two of the project's limits, so the
sign-off command was stopped at its start and no record was written. The project's own checks then ran on
the final layout (``make -k final-checks``), and the trial change of run 28 ran on this base.

==================================== ====================== ====================== ======================
Figure, final stage and clock check  Run 27                 Run 26                 Release 1.1
==================================== ====================== ====================== ======================
setup at ss, functional mode         -0.067 ns              +0.204 ns              +0.115 ns
hold at ff, both modes               +0.060 ns              +0.046 ns              +0.046 ns
pins over the slew limit             16                     13                     0
clock pins over 150 ps at tt         0                      0                      0
worst pin of a spare flop's leaf, tt 0.0716 ns              0.0675 ns              none
skew at ss, vec, smp, ahb            0.946, 0.256, 0.343 ns 0.801, 0.555, 0.273 ns 0.505, 0.178, 0.446 ns
skew at ff, vec, smp, ahb            0.387, 0.097, 0.121 ns 0.319, 0.253, 0.119 ns 0.178, 0.106, 0.155 ns
mean insertion at ss, vec, smp, ahb  3.497, 3.292, 3.225 ns 3.498, 3.225, 3.249 ns 3.538, 3.544, 3.499 ns
==================================== ====================== ====================== ======================

The worst setup path is inside channel 1's averager, ``write_sum[29]`` to ``write_sum[31]`` (-0.067 ns, the
only endpoint that misses; the sign-off's slack check on the trial change of this base, run 28, gave the
same figure). Under the hand-off constraints the worst port is channel 0's DAC output ``cnv_dac_data[8]``,
-0.147 ns at ss (port-slack report on the views): its registers stand in the west band and the port on the
east edge, about 2.5 mm of buffered wire (release 1.1: +0.038 ns at ss, +0.156 ns at ff; run 27: +0.148 ns
at ff). The views themselves passed their checks (abstract, both models, pin order). The 16 pins over the slew limit are the
inputs of ``clk_vec``'s six tap buffers in gap 3 and the two copies of its gate taps (0.66 ns), behind the
east centre buffer, and a few repair buffers on data nets. The tree-net rounds had copied the two gate taps
of gap 3 (0.564 and 0.515 ns), and then the copies (0.657 and 0.692 ns), since the far half of a long net is
as slow as the whole when its wire, not its loads, sets the transition; each copy added an input to the
centre buffer's net. Sizing alone, without copies, would have left the two gate taps over.

The project's own checks on the final layout, with the pending list of commit 9e71b12:

================================= =======================================================================
Check                             Result on run 27
================================= =======================================================================
excluded cells                    0, spare cells included
four-state reset simulation       PASS
scan shift, 16 chains             PASS, 128 bits each; no spare flop on a chain
floorplan, pin order and scan     0 misses (outline and pin order unchanged)
shift hold with skewed pins       PASS, worst 19.790 ns at 0.5 ns of port skew
scan enable                       PASS once the spare flops' tied SCE pins are left out (commit 9e71b12;
                                  the check of commit cca9a8d failed on them), 19.397 ns inside the bound
clock check                       skews of clk_vec and clk_ahb at ss and the balance of clk_smp and clk_ahb
                                  missed, all pending; insertion met
route check                       clean, with setup and slew pending
spare report                      PASS: 95 groups, 571 lattice buffers, 1.79% of the placed cells, reach
                                  148.7 and 49.1 um, every spare fixed, tied and open as planned
================================= =======================================================================

The worst path of release 1.1, from channel 0's capture FIFO read pointer to its word register, read
+2.376 ns at ss (+0.115 ns on release 1.1; every channel's such path +2.38 to +3.50 ns), with ``rd_binary[0]``
and ``word_sample[1]`` of channel 0 828 um apart (1,128 um).

Before and after
================

Release 1.1 (run 24, its rebuilt layout of run 23 for the paths) against release 1.2 (run 26 for the
sign-off's figures, run 27 for the rest). The paths near the spare groups are the ten worst endpoints within
50 um of a group's centre (``make spare-paths`` on the views, functional mode; for release 1.1 at the places
of run 27's groups).

======================================= ======================== ========================
Figure                                  Release 1.1              Release 1.2
======================================= ======================== ========================
placed cells (sign-off)                 128,905                  128,953 (run 26)
standard-cell area                      1,300,387 um2            1,318,699 um2 (run 26)
utilization, sign-off's figure          86.61%                   86.99% (run 26)
clock sinks, rising-edge registers      19,265 (run 23)          19,455 (run 27, 190 spare)
clock-network power, bench workload     47.74 mW                 53.64 mW (run 26)
power, bench workload                   213.26 mW                219.72 mW (run 26)
worst setup near a group, ss            +0.2635 ns               +0.1799 ns
ten worst setup near a group, ss        +0.26 to +0.39 ns        +0.18 to +0.41 ns
worst hold near a group, ff             +0.0787 ns               +0.0918 ns
ten worst hold near a group, ff         +0.08 to +0.11 ns        +0.09 to +0.12 ns
======================================= ======================== ========================

The worst setup endpoint near a group on run 27 is a vector-bus input register (``vec_event[51]``, +0.180
ns, 29 um from group 79); the others are the interpolators' wave-buffer read registers beside groups 7,
11 and 15, as on release 1.1. No path near a group misses.

What was not run
================

The sign-off command on this layout (stopped at its start: its slack and electrical checks would fail on the
figures above), the release bars, and the views' port-slack report if it is not listed above.
