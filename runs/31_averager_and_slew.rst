==========================================================================
Run 31: the averager across its buffer, and slew repair that costs setup
==========================================================================

Run 31 is a set of trials, each in a scratch folder of its own beside the clone, at six to eight threads.
The placement trials (A to C) started from the floorplan of commit efd3ccf; the routed-repair trials (D
to J) started from the routed database of a clean build of efd3ccf, which gave run 30's figures again to
the last digit (final stage: setup -0.001 ns in OpenROAD, the same two scan-enable pins at 0.53 and 0.52
ns in the routed repair's own report). Trial I went into commit 0cf3667, whose clean-clone run is run 32.
No trial ran the sign-off command; the figures are the flow's final-stage reports (OpenROAD on the
reports' extraction for setup and hold, the router's timer on the same extraction for slew) unless a
stage is named.

The worst path of run 30
========================

Run 30's only setup miss, channel 1's averager from ``add_source[0]`` to ``write_sum[29]``, was traced on
the final database cell by cell. It goes round channel 1's capture buffer four times: the source register
at (784, 1099) um, the adder's first stage beside port 1 at x = 1027 to 1046 um, back over the macro's
north edge to x = 590 um, east again to x = 1096 um, and west once more to the sum register at (582, 1442)
um, through 13 repeaters of the routed repair. The placer had put the averager on both sides of its
macro: 583 cells, a tenth of them west of x = 590 um (beside port 0's write data) and half of them east
of x = 1040 um (beside port 1's read data). The averagers of channels 0, 2 and 4 each stood whole on one
side; channel 3's lay partly in the band under its macro and partly beside port 1.

Placement trials
================

========= ============================================== ====================================================
Trial     Change                                         Result
========= ============================================== ====================================================
A         each averager in a region beside its buffer's  global route overflowed (GRT-0116), up to 327%
          write-data pins (55 um wide, the pins' span    near (607, 1201) um at the south-west corner of
          plus 25 um), from the macros stage             channel 1's buffer, where the regions of channels
                                                         0 and 1 left 9 um of the gap; 1,305 nets had to
                                                         cross into the north row over 1,032 tracks
B         the same region on the side where the first    channel 1 west (407 of 649 cells), channel 3 east
          placement put most of the averager's cells     (550 of 649); global route overflowed, up to 325%
                                                         near (2236, 1214) um at channel 4's buffer;
                                                         1,564 nets over 1,338 tracks
C         no region; the averager's own nets weigh 12    each averager whole on one side (channel 1 in gap
          in global placement (the capture unit's 4)     1, channel 3 in gap 2); setup after the tree +0.719
                                                         ns (+0.459 ns on efd3ccf), but -1.098 ns at global
                                                         route (channel 3's trigger phase, nets of 0.48 and
                                                         0.53 pF round a crowded corner), and every limits
                                                         round of the routed repair was undone (-1.28 to
                                                         -1.37 ns); final: setup +0.220 ns, 788 slew pins;
                                                         with trial E's repair, setup +0.405 ns and 333 slew
                                                         pins
========= ============================================== ====================================================

The regions hold other cells out in global placement as well as the averager in, so two regions facing
each other across a 128 um gap closed it at the height of the write-data pins. The weights keep each
averager whole, but the cells that they displace made new long nets elsewhere, whose repeaters the routed
repair cannot add without losing more than a nanosecond. None of A to C is in the flow; channel 1's
averager stays split on run 32, and its path is the worst one there too.

Routed-repair trials
====================

========= ============================================== ======================= ==================
Trial     Change, from the routed database               Setup at ss, final      Slew pins, final
========= ============================================== ======================= ==================
(run 30)  none                                           -0.001 ns               2 (sign-off)
D         scan-enable rounds at 0.88 of the slew limit,  -0.029 ns               3 (one net, 0.52
          as the timing rounds, and three of them                                ns behind a diode)
E         D, and after the rounds and diodes drivers     -0.029 ns               0
          one size up where a pin is over 0.95 of the
          limit (two rounds sized 3 cells)
F         E, and setup repaired by sizing and pin swaps  -0.031 ns, taken back   0
          alone on the reports' extraction (6 cells)     (no gain)
G         E, and a full setup repair there (619 cells    -0.404 ns after         (taken back)
          sized, 194 buffers)                            routing, taken back
H         E with the rounds' setup margin at 0.08 ns     +0.304 ns               270: every limits
          (the rounds read setup 0.055 ns better than                            round undone
          the reports on D: +0.025 against -0.030 ns)
I         H, and drivers one size up before the timing   **+0.124 ns**           **0**
          rounds too, at the rounds' 0.88 share (2,002
          to 842 pin reports, a pin counted once in each
          mode; 422 cells sized)
J         I with the margin at 0.02 ns                   +0.029 ns               0
========= ============================================== ======================= ==================

Hold stayed at +0.039 ns at ff in trials D to J, and the clock figures with it (``clk_vec`` 0.569 / 0.242 ns
of skew at ss / ff, ``clk_smp`` 0.307 / 0.115 ns, ``clk_ahb`` 0.367 / 0.123 ns on I). In I the timing rounds
kept four of five rounds and ended at +0.099 ns on their own extraction; the final reports read +0.124 ns in
OpenROAD and -0.098 ns on the router's timer, whose worst end is an output port. Sizing a driver mends a
slew that the driver limits without new wires; what a size cannot mend (inverters and buffers already at the
largest size, 216 drivers after three rounds) is left to the rounds, which then buffer fewer nets and lose
less setup. F and G were left out of the flow, since neither gained; D, E and I are in commit 0cf3667.
