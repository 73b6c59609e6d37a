=============================================================================
Run 29: the distribution with a centre buffer per tap, and slew after routing
=============================================================================

Run 29 is in two parts. First, ``make signoff`` with ``--record`` in a clean clone of commit aa5c65d with an
empty ``build/``: the tree stage gives each tap position a centre buffer of its own and bounds every tap
net to a 900 um box, and the routed repair no longer copies tree drivers. Its layout reached the final
stage, whose figures failed the slew limit, and the sign-off command was stopped at its start, so no record
was written. Second, the layout of commit 09dac65 (the same flow, a document changed) was built again to
the routed stage, the pins over the slew limit were traced to their nets, and the routed repair was run
from that routed database with three settings, each in a scratch folder of its own at four threads. The
third setting went into commit 3c6893b, whose clean-clone run is run 30.

Part 1: the clean clone of aa5c65d
==================================

============================================= ========================= =========================
Figure, flow stages and clock check           Run 29 (aa5c65d)          Run 27 (cca9a8d)
============================================= ========================= =========================
``clk_vec`` skew after the tree, ss / ff      0.366 / 0.193 ns          (not kept)
setup at ss, functional mode (final stage)    +0.301 ns                 -0.067 ns
hold at ff, both modes (final stage)          +0.040 ns                 +0.060 ns
pins over the 0.5 ns slew limit               766, up to 1.18 ns        16, up to 0.67 ns
clock pins over 150 ps at tt                  0                         0
worst pin of a spare flop's leaf, tt          0.0715 ns                 0.0716 ns
skew at ss / ff, ``clk_vec``                  0.561 / 0.239 ns          0.946 / 0.387 ns
skew at ss / ff, ``clk_smp``                  0.309 / 0.116 ns          0.256 / 0.097 ns
skew at ss / ff, ``clk_ahb``                  0.365 / 0.123 ns          0.343 / 0.121 ns
mean insertion at ss, vec, smp, ahb           3.344, 3.295, 3.210 ns    3.497, 3.292, 3.225 ns
============================================= ========================= =========================

The distribution did what it was built for: the tap inputs of gap 3, 0.66 ns at ss on run 27, are under the
limit, and the skew of ``clk_vec`` fell from 0.946 to 0.561 ns at ss, still over the design plan's 0.30 ns.
But 766 data pins ended over the slew limit. After detailed routing about 2,378 pins exceeded the routed
repair's target of 0.45 ns, and 976 after the scan-enable rounds. Every limits round of the repair put in
about 930 repeaters, took setup from about +0.3 ns to between -0.5 and -0.1 ns, mended it only to about
-0.05 to +0.008 ns, and was taken back, since a round must keep +0.02 ns. On run 27 two such rounds had
happened to stay at +0.026 ns.

Variants of that run, each from its databases in a scratch folder:

===== ============================================================ ===============================================
Name  Change                                                       Result
===== ============================================================ ===============================================
A     routed repair with a setup margin of 0                       rounds at -0.046 and -0.053 ns, all taken back
B     routed repair with the tool's extra rounds                   the same rounds as the base
C     routed repair at 0.94 of the slew limit                      859 pins over, rounds at -0.24 ns, taken back
D     one repair round on global routes (from the tree database)   round taken back, global routes too crowded
E, F  slew repair on global routes                                 1,122 nets, 1,847 buffers; setup -7.113 ns at
                                                                   the gate to detailed routing, which stopped
G, H  a limits phase before the timing rounds, margins -0.5 and    limits phase taken back (-0.29, -0.30 ns);
      -0.25 ns                                                     one timing round kept at +0.027 ns with 102
                                                                   pins over, the next (8 pins, -0.223 ns) taken
                                                                   back
===== ============================================================ ===============================================

Part 2: the nets over the limit, and the routed repair's settings
=================================================================

On the routed database of commit 09dac65 (extracted with the kit's maximum rules, functional mode at ss,
the limit set to the repair's 0.45 ns), 1,015 pins on 403 nets exceeded 0.45 ns. Their drivers are the
placement's repeaters (``inv_8`` 137, ``buf_8`` 54, ``clkbuf_8`` 44, ``buf_12`` 38, ``buf_6`` 37 and
others). Half the nets have two pins; their median half-perimeter is 484 um and their median routed length
1,161 um, and the two-pin nets are routed at a median 2.3 times (at most 3.5 times) their half-perimeter.
All but 15 of the 403 have the centre of their pins over an SRAM column (91 over channel 1's capture
buffer, 58 and 42 over channel 3's capture and waveform buffers, 39 and 30 over channel 2's, and so on):
they join cells in the gaps on both sides of an SRAM, which blocks ``met1`` and ``met2`` and parts of
``met3`` and ``met4``, so the router leads them round it, mostly through the middle band. The largest
group is channel 1's averager, whose registers stand in gap 0 beside the SRAM's port-0 pins and whose
adders in gap 1 beside its port-1 read data, with scan links between both sides; channel 3's averager lies
the same way across gaps 2 and 3.

The routed repair was then run from that routed database:

===== ================================================ ============================================================
Name  Routed repair settings                           Result
===== ================================================ ============================================================
I     0.90 of the limit, 10% margin in repair_design   limits rounds of about 930 repeaters at -0.015, +0.008 and
                                                       -0.288 ns, all taken back; one hold round kept
K     0.90 of the limit, 20% margin                    the same rounds as I
J     0.88 of the limit, no further margin             round 1 (839 repeaters, -0.002 ns) taken back; rounds of
                                                       845 and 26 repeaters kept at +0.024 and +0.027 ns; 42 pins
                                                       left over the rounds' target
===== ================================================ ============================================================

The margin inside repair_design changed nothing between I and K, so the rounds' own limit is what counts.
J's layout after the antenna rounds (20 diodes), on the eco stage's extraction: setup at ss -0.141 ns
(TNS -0.564 ns), all on channel 0's DAC outputs ``cnv_dac_data[1,2,3,7,8,12,13]`` (the router's timer reads
output ports 0.10 to 0.36 ns worse than the sign-off), and 0.000 ns on the worst internal path, channel 1's
averager ``add_source[0]`` to ``write_sum[29]``; hold at ff +0.040 ns; no pin over the 0.5 ns limit in
either mode, and two (0.53 and 0.52 ns, one ``load_slew`` pair) with ``scan_en`` left free; skews at ss /
ff 0.570 / 0.245 (``clk_vec``), 0.304 / 0.115 (``clk_smp``) and 0.366 / 0.123 ns (``clk_ahb``). J's
settings went into commit 3c6893b. The cause, the averagers laid across their SRAMs, is not removed: keeping
each averager on one side of its SRAM by a placement region was not tried.
