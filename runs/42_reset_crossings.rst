=====================================================================
Runs 42 to 46: the reset-crossing repairs laid out, and the trees
=====================================================================

The RTL of commits c1e0ff2 and 1aa50fc repairs the faults PR-01 to PR-04 of the Design Review Record: the
previous burst's end kept as an exact distance, the buffer ports held out of the vector reset, the sample
halves' FIFO pointers held by the sample reset with the source FIFO cleared by a handshake, and the buffers'
answers confirmed by the bridge. Synthesis gives 99,551 cells (19,877 registers) against 97,018 (19,597) on
run 41, 925 more a channel in the coincidence unit. The layout of run 41 had also missed three figures that
release 1.2 met (PR-05): 222.31 mW at the bench workload against 220 mW, the slow timing model's ``clk_vec``
insertion 0.156 ns from the flat mean against 0.150 ns, and ``clk_vec`` skew of 0.760/0.296 ns at ss/ff
against release 1.2's 0.571/0.242 ns. Runs 42 to 45 laid the new RTL out and found the causes in the tree
stage, and run 46 is the record run.

Runs 42 and 43 are layouts of clean clones from an empty ``build/``, run 42 of commit ea45055 (run 41's flow)
and run 43 of commit 25471c3. Runs 44 and 45 changed the builder's transition in working clones and started
from the tree stage with run 43's databases, since no earlier stage reads it; their placement is run 43's,
which equals run 42's (the same repair DEF). Run 44's flow files equal those of commit a888412. Run 46 is
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of a888412 with an empty ``build/``. All runs are at
eight threads. Power is ``signoff run --only power`` on each final layout.

======= ========================================= ============= =========== =========== =========== ============
Run     Flow                                      Leaves        Setup at ss Hold at ff  Power (mW)  Clock pins
                                                  vec/smp/ahb                           clock net   over at tt
======= ========================================= ============= =========== =========== =========== ============
42      run 41's                                  763/188/168   +0.128 ns   +0.045 ns   219.03      2
                                                                                        (51.28)
43      outer strips, builder without data-path   786/161/202   +0.203 ns   +0.091 ns   221.02      0
        mode                                                                            (52.70)
44      as 43, builder transition 0.20 ns         588/125/125   +0.183 ns   +0.099 ns   216.18      0
                                                                                        (48.26)
45      as 43, builder transition 0.22 ns         525/102/97    +0.175 ns   +0.088 ns   not run     0
======= ========================================= ============= =========== =========== =========== ============

======= ============================ ============================ ============================ =================
Run     ``clk_vec`` skew ss / ff     ``clk_smp`` skew ss / ff     ``clk_ahb`` skew ss / ff     Model insertion
                                                                                               ``clk_vec`` at ss
======= ============================ ============================ ============================ =================
41      0.760 / 0.296 ns             0.292 / 0.116 ns             0.227 / 0.115 ns             0.156 ns
42      0.556 / 0.231 ns             0.384 / 0.164 ns             0.225 / 0.108 ns             not run
43      0.358 / 0.166 ns             0.314 / 0.159 ns             0.216 / 0.102 ns             0.026 ns
44      0.365 / 0.152 ns             0.237 / 0.119 ns             0.241 / 0.107 ns             0.011 ns
45      0.395 / 0.166 ns             0.308 / 0.149 ns             0.235 / 0.112 ns             not run
======= ============================ ============================ ============================ =================

Leaves are the tree builder's leaf buffers. Setup and hold are OpenROAD's on the extraction of the final stage,
the skews the final stage's clock figures over the rising-edge registers, and the model insertion the view
check's offset of the slow model's ``clk_vec`` insertion from the flat block's mean arrival.

The extra leaves of run 41
==========================

The tree builder run alone on the repair databases of run 36 and run 41 repeated their logs exactly:
741 ``clk_vec`` leaves at up to seven levels on run 36's placement and 914 at up to nine on run 41's. What it
builds on is the same on both. Per region root the sink counts, boxes and the mean nearest-neighbour distance
of the register clock pins agree (6.93 and 6.87 um), and the same limits bind: 170 ps of slew and at most 64
pins a leaf. The leaves differ in cell and depth. On run 41's placement the builder made 305 ``clkbuf_8``
leaves of about 11 registers three to four levels below the root (61 on run 36's), where without its
data-path mode it made ``clkbuf_16`` leaves of about 21 registers two levels below.

=============================== ====================== ====================== ======================
Builder setting                 ``clk_vec`` leaves,    ``clk_smp`` leaves     ``clk_ahb`` leaves
                                run 36 / run 41
=============================== ====================== ====================== ======================
as the flow called it           741 / 914              179 / 248              191 / 210
without the data-path mode      735 / 735              159 / 162              192 / 189
=============================== ====================== ====================== ======================

The data-path mode puts skew into the trees for the setup paths it sees at the tree's input, where the worst
setup slack after the repair stage was 0.675 ns on run 36 and 0.376 ns on run 41. The flow's own branch and
leaf balance then evens those arrivals out again, so the extra leaves only draw power. The link between the
slack and the split leaves is inferred from these figures, not proven. The builder now runs without that mode
(commit 6c6b351). On run 41's placement this alone took the power from 221.07 to 219.71 mW.

The outer strips
================

The spare flops of groups 0 to 2 in the strip west of channel 0's waveform buffer were keyed to the nearest
tap, which lies across that SRAM, and hung on a leaf fed from the gap east of it: 4.05 ns at ss on run 41,
the late end of both the ``clk_vec`` skew and the model insertion. Run 42 showed the same structure at the
east edge in another form: the spare flops of group 19 had a builder leaf of their own, a ``clkbuf_16`` at
(2213, 136) um, whose clock pins read 0.136 ns at tt against the 0.120 ns that a spare leaf may show, and the
final stage counted two pins over. Since commit 25471c3 the sinks between the outer macro columns and the core
edge form parts of their own, whose roots stand among them and whose taps run along the band, and spare
flops that a root drives directly get a leaf of their own. On run 41's placement this took ``clk_vec`` skew to
0.437/0.188 ns and the model insertion to 0.029 ns. On the new RTL, run 43 met both and had no clock pin over.

The builder's transition
========================

Run 43 still drew 221.02 mW, 1.74 mW more than run 42 on the same placement: 1,162 leaf buffers against
1,122, 346 balanced branches against 304 with 434 delay cells against 389. The clock network draws a quarter
of the power, and its leaves are set by the builder's transition at ss, 0.17 ns, which made leaves of about
19 registers. At 0.20 ns (run 44) a leaf holds about 25, the trees have 900 leaf buffers, and the clock
network draws 48.26 mW against 52.70, for 216.18 mW in all. Every clock pin stays within its tt limit after
the routed repair (worst spare-leaf pin 0.048 ns against 0.120), and ``clk_smp`` skew fell to 0.237/0.119 ns.
At 0.22 ns (run 45) 132 leaves were over the tt transition at every size at the tree stage and ``clk_smp``
skew rose to 0.308 ns at ss, so 0.20 ns was kept (commit a888412).

The ``clk_vec`` skew of run 44, 0.365/0.152 ns, stays over the design plan's 0.30/0.15 ns and is pending. The
early end is the spare flops' own leaves, each a ``clkbuf_8`` with two flops (3.247 ns at ss, group 30), and
the late end a leaf of the band root at gap 0 (3.613 ns, channel 1's shadow, bridge and phase registers).
Without the spare leaves the spread is 0.325 ns.

Runs 46 and 47: the record
===========================

Run 46, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit a888412 with an empty ``build/``,
built the layout of run 44 again: the tree stage's and the router's DEFs have the same checksums as run 44's.
The sign-off command passed 28 checks and failed one:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 713 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: channel 0
           record word 486 has index 52414, taken after word 345 with index 61259 (t=9000)
   SIGNOFF FAIL tonale_mss (not signed off): 28 passed; failed: gatesim

The bench's record monitor, written for the race runs, ran in every run. Its nets are driven by the bind
file's probe, which the sign-off's bench does not hold, so in the gate-level runs, which start the netlist
at random or all-ones values, they read record words that were never taken. Commit 147ec12 runs the monitor
in the race runs only. ``signoff run --only gatesim`` on run 44's layout with that bench then passed 24 of 24.
Of the own checks of run 46 all passed but the floorplan check:

.. code-block:: text

   MISS utilization                0.691 of the core less the macros (0.555 to 0.680)
   check_floorplan: 1 miss(es), 0 pending

The final layout holds 1,365,234 um2 of standard cells against 1,342,010 on run 41, in the outline fixed at
RTL freeze, so it fills 0.691 of the core less the macros against the flow's ceiling of 0.680 (run 41:
0.679). The placed layout reads 0.663 (CI on commit 147ec12, whose placement is run 46's), and the final
layout routed with no router, DRC or antenna violation.
The miss stands as a row of the pending list (commit 9cbea88), with which the check reads "0 miss(es), 1
pending".

Run 47 is the sign-off command with ``--record`` (``signoff run signoff/tonale_mss.toml -j 10 --record``) in
the clone of run 46 after commit 9cbea88, on run 46's layout, since the commits after a888412 change only the
bench, the pending list and documents, none of them a layout input:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  lvs          10 of 10 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 2226 s
   figures: ... synth_cells=99551 ... cell_area_um2=1.3652e+06 wire_length_um=5.2787e+06 power_mw=216.18
            period_ns=9.09 setup_slack_ns=0.18352 hold_slack_ns=0.09913 ...
   SIGNOFF PASS tonale_mss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote, ``runs/signoff.csv``, is committed. Its IR drop is 0.86% on VPWR and 0.85% on VGND, and
the worst clock-pin transition at tt 128.1 ps. ``.ci/run`` passed in a clean clone of commit 147ec12 with an
empty ``HOME``, 20 of 20 steps in about 1,525 s, with run 46's final DEF.

=========================================== ====================== ======================
Figure                                      Run 41                 Runs 46 and 47
=========================================== ====================== ======================
power at the bench workload                 222.31 mW              216.18 mW
clock network (sign-off's split)            55.96 mW               48.26 mW
slow model's ``clk_vec`` insertion offset   0.156 ns               0.011 ns
``clk_vec`` skew, ss / ff                   0.760 / 0.296 ns       0.366 / 0.152 ns
``clk_smp`` skew, ss / ff                   0.292 / 0.116 ns       0.237 / 0.119 ns
``clk_ahb`` skew, ss / ff                   0.227 / 0.115 ns       0.241 / 0.107 ns
setup at ss, hold at ff (sign-off)          +0.092, +0.093 ns      +0.184, +0.099 ns
standard-cell area                          1,342,010 um2          1,365,234 um2
=========================================== ====================== ======================


The crossing-hold report of the integration notes (section 2.2) was run on the final layout of the CI run
of commit 147ec12, whose final DEF equals run 46's: 3,039 crossing paths in shift mode, +0.132 ns at ff with
the three clock pins together, 1,621 misses by up to 0.368 ns with one pin 0.5 ns late. The release bars were
not run. The scratch runs on run 41's placement (the builder without its data-path mode, the tree stage's outer
parts) were made in working clones and are not rebuilt by any commit.
