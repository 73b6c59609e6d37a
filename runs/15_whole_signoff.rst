=====================================================
Run 15: routed layout and whole sign-off run
=====================================================

The flow of commit e6797d2: run 13's flow with one repair round on global routes. Netlist of the RTL freeze.
The layout reached the final stage in 40 minutes with eight threads, and the sign-off command then ran every
check on it, in both modes, with six cores.

Flow
====

=============================================== =====================
Figure                                          Run 15
=============================================== =====================
after the trees, setup ss / hold ff             +0.378 / +0.100 ns
first global route, setup at ss                 +0.278 ns
after the repair round, setup at ss             -0.302 ns
detailed route, setup at ss / hold at ff        -0.650 / +0.072 ns
repair on the routed layout                     four rounds, all undone
final, setup at ss / hold at ff                 -0.650 / +0.056 ns
clk_vec skew at ss, after the tree and final    0.33 ns, 1.69 ns
router violations, antennas, unrouted nets      0, 0, 0
slew misses (flow's count)                      146
utilization of the core less the SRAMs          65.7%
=============================================== =====================

Sign-off
========

These are the verdicts as the command printed them.

.. code-block:: text

   PASS  lock, design, size, structure, grid, macros, bench, placement, crossings, coverage
   PASS  parasitics, rtl, corners, equiv, exceptions, constrained, sdc, routing, power
   FAIL  antenna      1 of 2 items passed (nothing fails under its pending row, which was removed)
   OPEN  electrical   12 of 19 items passed
         slew/func/ss_100C_1v60: 267 pins over; worst .u_wave_buffer.u_p1_gate.u_cell/SCE 1.75 ns
         port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hsize[0] to [2]
   OPEN  slack        47 of 48 items passed
         setup/func/ss_100C_1v60: -0.43302 ns, data_odd to interpolator g_column[20] of channel 3,
         27 of 47591 endpoints miss
   FAIL  clocks       18 of 22 items passed
         port_skew/func/ss_100C_1v60/clk_vec: 0.52 ns (at most 0.5)
         port_skew/shift/ss_100C_1v60/clk_vec: 1.34 ns (at most 1.2)
         slew/func/tt_025C_1v80: 258.52 ps (at most 150), 62 of 19272 pins over

Gate-level simulation (22 of 22), power (5 of 5), IR drop (2 of 2), LVS (10 of 10) and mutants (2 of 2)
passed later in the run, and then DRC and the goals:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6064 s
         note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
         note: density was not checked
   PASS  goals        7 of 7 items passed
   ERROR record       runs/signoff.csv has no row for tonale_mss: run once with --record, and commit it
   figures: synth_cells=96716 die_area_um2=4.9173e+06 cell_area_um2=1.2978e+06 power_mw=213.32
            setup_slack_ns=-0.43302 hold_slack_ns=0.033739
   SIGNOFF FAIL tonale_mss (not signed off): 25 passed; failed: antenna, clocks, record;
            open: slack, electrical

The whole run took 101 minutes with six cores, most of it in the DRC deck. Power and IR drop are estimates,
since the SRAM power is its Liberty figure plus 4 mW a macro.

Causes
======

- The routed ``clk_vec`` tree: its upper levels carried about 0.4 pF of wire each and detoured round the
  crowded gaps on met1 and met2, so the skew rose from 0.33 ns after the tree to 1.69 ns, the clock slew
  passed 150 ps at 62 pins, and two port-register skews followed. Run 16 cuts the tree every 300 um and keeps
  its upper nets on met3 and met4.
- The setup miss lies in channel 3's source path, whose port-1 read data, interpolator and DAC side sit next
  to the most crowded gaps, and part of it is the late clock of the same tree.
- The antenna check passes with the corrected cell abstracts.
- The scan-enable slews remain behind channel 0's clock gates and FIFO storage, and three AHB-Lite inputs have
  no port buffer.
