=========================================================
Run 36: port-fault repairs laid out and signed off (FAIL)
=========================================================

Run 36 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 3e05af8 beside the lock, with
an empty ``build/`` (a link to a folder outside the clone), at eight threads for the layout. It is the first
layout of the RTL that mends the six faults of the review record's section 3 (P12-01 to P12-06): the bridge
that answers every access from the vector domain, the FIFO halves cleared on ``clk_vec`` edges, the
averager that takes bus writes like updates, the source path's start word and the previous burst's end kept
across an ALIGN. Synthesis gave 97,018 cells (19,597 registers, 1,007,681 um2 of standard cells), against
96,726 at the RTL freeze. The layout took about 23 minutes from synthesis to the GDS and the sign-off command
about 36 minutes.

Sign-off command
================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  macros       7 of 7 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 255 s
   FAIL  crossings    6 of 7 items passed, 256 s
   PASS  placement    4 of 4 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 263 s
   FAIL  electrical   13 of 19 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  slack        48 of 48 items passed, 292 s
   PASS  corners      12 of 12 items passed, 293 s
   PASS  rtl          6 of 6 items passed, 451 s
   PASS  gatesim      22 of 22 items passed, 582 s
   PASS  exceptions   3 of 3 items passed, 597 s
   PASS  clocks       22 of 22 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 598 s
   PASS  sdc          22 of 22 items passed, 598 s
   PASS  power        5 of 5 items passed, 660 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  routing      6 of 6 items passed, 896 s
   PASS  lvs          10 of 10 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL tonale_mss (not signed off): 27 passed; failed: crossings, electrical; not applicable: frozen, rebuilt, levels, faults, record

The crossings check failed on its configuration: the synchroniser entry still named the capture FIFO's
``rd_gray`` and the source FIFO's ``wr_gray``, which no longer leave their domain, since the vector halves
send copies of their pointers (``rd_gray_sent``, ``wr_gray_sent``). With the two names taken out (commit
08ce438), ``signoff run --only crossings`` on run 36's layout passed 7 of 7.

The electrical check failed on slew in both modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 235 pins over; worst ANTENNA_131/DIODE 1.679 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 56 pins over; worst g_channel[3].u_channel.u_capture.u_buffer.u_macro/din0[25] 1.017 ns
   fail slew/func/ff_n40C_1v95: 19 pins over; worst g_channel[3].u_channel.u_capture.u_buffer.u_macro/din0[25] 0.7399 ns

Everything else passed: setup +0.283 ns at ss and hold +0.048 ns at ff (both modes), 217.20 mW, IR drop
0.85%, DRC and LVS of the merged GDS, equivalence, gatesim, coverage and mutants.

Slew: cause and trials
======================

The flow's final stage counted 214 pins over the limit. They sit on 128 nets whose drivers are already at
their largest size (``buf_12``, ``inv_12``, ``clkbuf_16``), with one to six loads and 450 to 990 um of bounding
box, whose routes go round the SRAMs: the driver of ``din0[25]`` of capture buffer 3, a ``clkbuf_16``, sees
1.46 ns on 666 um. They lie in the gaps beside the SRAM columns of both rows, most beside capture buffers 1
and 3.
The routed repair sized 346 drivers one size up, and its timing rounds then buffered these nets, but each
round lost setup and was undone:

.. code-block:: text

   [INFO RCX-0912] Round 1 undone: ... setup slack -0.442, total -4.835, hold slack 0.105, pins at or over limits 195
   [INFO RCX-0912] Round 2 undone: ... setup slack -0.546, total -2.621, hold slack 0.056, pins at or over limits 198
   [INFO RCX-0912] Round 3 undone: ... setup slack -0.433, total -1.969, hold slack 0.054, pins at or over limits 199

The endpoints that went negative were ``cnv_dac_data[26]`` and ``scan_lockup_6/D``. The second is the
half-cycle ``clk_smp`` path from channel 3's ``dac_data[15]`` through three ``buf_12`` to the lockup flop,
+0.809 ns on the final layout, which every buffer on those nets takes.

Two trials ran on run 36's databases in scratch folders, neither in the flow:

================================================ ================================== =====================
Trial                                            Rounds                             Slew after
================================================ ================================== =====================
the eco stage with the rounds at 0.95 of the     undone, setup -0.131, -0.113 and   not finished (stopped
limit (from ``route.odb``)                       -0.144 ns at ``scan_lockup_6/D``   after the rounds)
rounds on the 175 nets over 0.44 ns alone,       undone, setup -1.45 ns at          128 nets over 0.5 ns
every other net held (from ``eco.odb``)          ``scan_lockup_6/D``
================================================ ================================== =====================

The slew misses stand in ``signoff/pending`` with these figures. A cure needs the placement to keep these
nets off the macro edges, or the scan stitching to give channel 3's converter registers a lockup beside
them, and a layout run; neither was tried.

Own checks
==========

.. code-block:: text

   xprop-sim: PASS no unknown control output after reset, CHANNELS=5
   scan-sim: PASS 16 chains, 128 bits each
   check-clocks: PASS every figure read, 3 pending miss(es)
   check-shift-skew: PASS 7 crossing scan paths, worst hold slack 19.628 ns, port skew 0.50 ns
   check-scan-enable: PASS scan_en settles at every SCE pin, 19.440 ns inside the bound at the closest
   check_route: FAIL    tonale_mss:electrical:slew                       214
   check-views-abstract: PASS size, 399 pins and the obstruction of met1, met2, met3, met4 as required
   check-views-model: PASS 698 arcs within 0.010 ns and every clock insertion within 0.150 ns at slow
   spare-report: PASS 95 groups, 571 lattice buffers, 1.80% of the placed cells, reach 148.7 and 49.1 um
   port-slack func/ss_100C_1v60    outputs setup +0.8846 (vec_busy[4])
   port-slack func/ff_n40C_1v95    inputs  hold  +0.1756 (vec_event[39])

``make signoff`` ended with status 1 on the route check's slew row, which the pending list did not name at
commit 3e05af8; with the row of the current list the route check reads the same report as clean. The
clock check on the final layout:

=================== ============ ============ ============ ============
Clock               insertion ss skew ss      insertion ff skew ff
=================== ============ ============ ============ ============
``clk_vec``         3.380 ns     0.523 ns     1.257 ns     0.204 ns
``clk_smp``         3.368 ns     0.211 ns     1.251 ns     0.099 ns
``clk_ahb``         3.330 ns     0.480 ns     1.221 ns     0.136 ns
=================== ============ ============ ============ ============

Against run 33
==============

=================================== ====================== ======================
Figure                              Run 33 (release 1.2)   Run 36
=================================== ====================== ======================
synthesized cells                   96,726                 97,018
setup at ss, sign-off               +0.124 ns              +0.283 ns
hold at ff, sign-off                +0.039 ns              +0.048 ns
slew pins over the limit at ss      0                      235
power                               218.88 mW              217.20 mW
port slack, hand-off constraints    -0.033 ns at ss        +0.5443 ns at ss (inputs)
skew at ss, clk_vec / smp / ahb     0.571 / 0.307 / 0.367  0.523 / 0.211 / 0.480
=================================== ====================== ======================

``.ci/run`` in a clean clone of commit 09271fa with an empty ``HOME`` passed 20 of 20 steps in 1,697 s. Its
final DEF equals run 36's apart from the header lines, and its route check read the slew row as pending.

The sign-off did not write a record, since it failed, and ``tools/released_base.txt`` still holds release
1.2's base, so the change stage refuses a base built from this RTL.
