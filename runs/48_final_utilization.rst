================================================================
Runs 48 to 53: the final layout within the utilization ceiling
================================================================

The final layout of run 46 filled 0.691 of the core less the macros against the flow's ceiling of 0.680
(Design Review Record, RX-02). Its synthesized netlist held 2,533 more cells than run 41's in the outline
fixed at RTL freeze, and the coincidence unit of the reset-crossing repairs had grown from 32,914 to
40,938 um2 of cells a channel. Runs 48 to 52 are trial layouts in working clones at eight threads, each
judged at placement, at the route gate or at the final stage. Run 53 is ``make signoff`` with ``--record`` in
a clean clone of commit d524358.

Cells where the area went
=========================

Grouped by stage, run 46 gained 34,946 um2 at the tree stage (clock buffers and the timing repair behind
them) and 16,480 um2 at the routed repair, of which about 7,800 um2 were 2,091 hold buffers. The routed repair's hold
pass found no end under its margin of 0.05 ns (worst 0.054 ns) and padded 1,259 ends that met it. Within
the coincidence unit the exact end distance of PR-01 had brought five parallel-prefix adders of 16 to 18
bits: the target offset, a second copy for the take-cycle step, an 18-bit difference for the order of
target and end, the end's distance and its decrement.

Commit 37a8730 computes these with one subtraction, a decrement and a 16-bit compare, which synthesis sizes
as paths that are far from the clock. A copy with the old 18-bit difference was proved equal to the unit of
commit 5672ef6 by the equivalence checker (unit alone, registers free, from reset); the 16-bit compare
differs from it only where that difference wrapped. Commit d524358 has the routed hold repair keep to its
margin.

========= ===================================== ============ ========= ======== ========================
Run       Change                                Synthesis    Placed    Final    Stopped at
                                                um2
========= ===================================== ============ ========= ======== ========================
46        (reset-crossing repairs)              1,023,218    0.663     0.691    sign-off command passed
48        coincidence unit trimmed              1,004,387    0.654     0.676    final, 190 slew pins
49        48, averager's answer word register   1,017,756    0.660              placement
          taken out
50        49, synthesis built for 7.0 ns        979,020      0.649              route gate, -0.719 ns
51        48, synthesis built for 7.0 ns, the   986,019      0.650     0.671    final, 165 slew pins
          averager's sums for 6.0 ns
52        48, DAC output nets weighted 4        1,004,387    0.665              placement
53        record run of commit d524358          1,004,387    0.654     0.676    whole sign-off, FAIL on
                                                                                bench and electrical
========= ===================================== ============ ========= ======== ========================

Placed and final are the floorplan check's fill of the core less the macros. Synthesis of one RTL varies by
unit: run 49's averager change left the coincidence unit at 40,357 um2 a channel against 37,996 on run 48.

The slew misses of the routed repair
====================================

Run 48 met the ceiling but left 190 pins over the 0.5 ns slew limit at ss in its final stage: 79 on the DAC
output nets, 30 on the capture buffers' read data of channels 2 and 3, 26 on channel 1's write data into its
capture buffer, and the rest on single nets. The routed repair's scan-enable rounds and driver sizing ran as
before. Its timing rounds started from setup +0.510 ns with 400 pins at or over the rounds' limits, and each
of the three was undone: after the round's buffering the functional mode missed setup by 2.635 ns on the
router's estimate, and after routing by 1.936, 1.823 and 1.813 ns.

The same repair of the slew misses, run alone on run 48's routed database with the design rules repaired,
the cells legalized and a fresh global route, gave -5.017 ns at channel 2's averager sum (``write_sum[31]``).
One read-data bit of its capture buffer (``p1_rdata[13]``, at the SRAM's west side) reached the averager in
the gap east of the SRAM through four ``buf_2`` repeaters, the last of them below the SRAM at (1570.4, 1085.3)
um driving 0.741 pF up the gap, which holds the port-0 pins of channels 2 and 3, at a slew of 5.6 ns.
Setup repair on those routes then took the design to +0.317 ns, but after detailed routing the extracted
wires read -0.637 ns with 148 pin checks still over the limit, so that pass is not in the flow.

Run 50 built the vector logic for 7.0 ns to cut cells further: its placed layout met with +0.742 ns, but at
global routing channel 2's averager sums missed by up to 0.734 ns, with the capturing register's clock
0.475 ns earlier than the launching one. Run 51 kept the averager's sums at 6.0 ns and met the gate, but
started the routed repair with +0.159 ns of setup, and its timing rounds were undone at -0.144 to -0.187 ns.
Run 52 weighted the DAC output nets so that the DAC registers stand by their pins (mean distance 333 um
against 1,571 um), but its placed layout filled 0.665. None of these changes was kept.

Run 53: the record
==================

Run 53, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit d524358 with an empty ``build/``,
built the layout of run 48 again (the same final DEF) and gave:

.. code-block:: text

   ERROR bench        16 of 17 items passed, 182 s
           error run/test=reset: the line 'FIGURE reset_rewrites writes 30 error_retries 0' is not 'FIGURE name number'
   FAIL  electrical   6 of 19 items passed, 337 s
           fail slew/func/ss_100C_1v60: 209 pins over; worst load_slew57531/A 1.746 ns (at most 0.5), ...
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_channel[4].u_channel.u_capture.u_buffer.u_macro/dout1[17] 28.11 fF (at most 27.56)
   PASS  slack        48 of 48 items passed, 351 s
   PASS  drc          3 of 3 items passed, 2212 s
   figures: ... synth_cells=98497 ... cell_area_um2=1.3355e+06 ... power_mw=216.8 period_ns=9.09
            setup_slack_ns=0.49524 hold_slack_ns=0.060774 ...
   SIGNOFF FAIL tonale_mss (not signed off): 27 passed; failed: bench, electrical

The bench's new rewrite sequence printed two counts on one FIGURE line, which the sign-off reads as a name
and one number. Commit 8e765be prints them on lines of their own, and ``signoff run --only bench`` on the
clone of run 53 with that bench then passed 17 of 17. The electrical check also failed on two ports,
``ahb_haddr[2]`` and ``ahb_haddr[3]``, that meet logic with no buffer between: the placement stage's setup
repair had taken out their input buffers and left each on a ``clkbuf_4`` and the decoder's ``nor2``, which
run 46's repair had not done. Equivalence, gatesim, crossings, mutants (survivors
11, 13 and 96, as before), LVS, DRC, power (216.80 mW) and IR drop (0.87%) passed. The record
``runs/signoff.csv`` is this run's.

Of the project's own checks, the floorplan check passed with 0.676 of the core less the macros (1,335,470 um2
of standard cells), and the scan simulation, the four-state run, the shift skew, the scan enable, the spare
report (1.78%, 148.7 and 49.1 um) and the port slack (+0.625 ns at ss, +0.149 ns at ff) passed. The route
check failed on the slew and capacitance above, the clock check on ``clk_ahb`` skew of 0.367 ns at ss against
0.30 ns (``clk_vec`` 0.387/0.166 ns, pending), and the view check on two arcs of the slow timing model,
``ahb_haddr[2]`` and ``ahb_haddr[3]``, 0.024 and 0.014 ns from the flat block against 0.010 ns. The two
arcs are those of the ports without a buffer. The pending list lists the slew, capacitance, port-buffer and
skew misses, with which the route and clock checks on run 53 read 2 and 3 pending misses. The view check has
no pending list and still fails.

What was not done
=================

No layout with the trimmed unit has closed slew, and the port buffers are not held against the placement
stage's repair. The gap between the capture buffers of channels 2 and 3
carries both channels' port-0 pins, and the averager of channel 2 sits in it with its read data coming round
the SRAM. A change of the floorplan or of the routed repair's rounds was not tried.
