==============================================================
Run 18: release 1.0, make signoff from a clean clone
==============================================================

``make signoff`` ran in a clean clone of commit 68907e4 with an empty ``build/``: synthesis, the layout with
eight threads, the GDS, the whole sign-off command with twelve cores and ``--record``, and the own checks. The
layout is run 17's flow; the clone rebuilt its placement, trees and routes bit for bit, and its routed repair
ended as the last layout of run 17. The sign-off command's verdict:

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, antenna, coverage, macros, equiv, crossings,
         placement, parasitics, electrical, slack, corners, rtl, gatesim, mutants, power, routing, ir,
         exceptions, clocks, constrained, sdc, lvs, drc, goals
   N/A   frozen, rebuilt, levels, faults, record (16 figures were written to runs/signoff.csv)
   figures: bench_throughput_pct=100 bench_source_latency_cycles=12 synth_cells=96716
            die_area_um2=4.9173e+06 core_area_um2=4.822e+06 cell_area_um2=1.3337e+06
            wire_length_um=5.2543e+06 power_mw=220.04 period_ns=9.09 setup_slack_ns=0.084922
            hold_slack_ns=0.052249 timed_endpoints=1.0208e+05 die_aspect=1.4984
   SIGNOFF PASS tonale_mss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's 236 rules on the merged GDS (58 minutes) with the SRAMs as black boxes, not checked
inside, and without a density check, and LVS compared it with the SRAMs as black boxes. Static IR drop was 0.86% on VPWR and 0.84% on VGND. Power at the bench
workload is 220 mW, an estimate, since the SRAMs have a typical view only. The record check had nothing to
compare in this run, which wrote the record; the release bars were run after it (section 2).

1. Worst paths
==============

The ten worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 of each mode, among the paths in the
sign-off's reports, are given below with their slack in ns. Setup is closest on the vector bus inputs, whose
first registers also carry hold delay against the 0 ns minimum input delay, and on the scan inputs in shift.

.. code-block:: text

   func setup ss_100C_1v60
   0.0849  vec_valid -> u_vec_input.input_valid$_DFF_PP0_
   0.1020  vec_event[68] -> u_vec_input.input_event[68]$_DFF_P_
   0.1859  vec_event[7] -> u_vec_input.input_event[7]$_DFF_P_
   0.2155  g_channel[3].u_channel.u_trigger.u_coincidence.cap_write$_DFF_PN0_ -> g_channel[3].u_channel.u_capture.u_buffer.u_p1_gate.u_cell
   0.2200  vec_event[8] -> u_vec_input.input_event[8]$_DFF_P_
   0.4091  rst_ahb_n -> u_reset.u_sync_ahb_vec.sync_first$_DFF_PN0_
   0.4115  rst_ahb_n -> u_reset.u_sync_ahb_vec.sync_second$_DFF_PN0_
   0.4424  u_ahb_decoder.dp_word[2]$_DFFE_PP_ -> ahb_hrdata[9]
   0.4897  g_channel[3].u_channel.u_source.u_fifo.rd_binary[0]$_DFF_PN0_ -> g_channel[3].u_channel.u_source.u_dac.dac_data[15]$_DFF_PN0_
   0.6193  u_ahb_decoder.dp_word[2]$_DFFE_PP_ -> ahb_hrdata[28]

.. code-block:: text

   func hold ff_n40C_1v95
   0.0556  g_channel[1].u_channel.u_capture.u_correction.product_offset[8]$_DFF_P_ -> g_channel[1].u_channel.u_capture.u_correction.product_sum[23]$_DFF_P_
   0.0570  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[1]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[3]$_DFFE_PP_
   0.0571  g_channel[2].u_channel.u_trigger.u_coincidence.queue_entry[0][33]$_DFFE_PP_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[13]$_DFFE_PP_
   0.0609  g_channel[2].u_channel.u_trigger.u_coincidence.next_residual[21]$_DFFE_PP_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[18]$_DFFE_PP_
   0.0610  g_channel[2].u_channel.u_capture.u_averager.wait_addr[2]$_DFF_P_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[14]$_DFFE_PP_
   0.0847  g_channel[1].u_channel.u_capture.u_fifo.storage[15][7]$_DFFE_PP_ -> g_channel[1].u_channel.u_capture.u_fifo.storage[9][9]$_DFFE_PP_
   0.0904  g_channel[1].u_channel.u_capture.u_fifo.storage[12][8]$_DFFE_PP_ -> g_channel[1].u_channel.u_capture.u_fifo.storage[14][8]$_DFFE_PP_
   0.0949  cnv_adc_valid[0] -> g_channel[0].u_channel.u_capture.u_input.sample_valid$_DFF_P_
   0.0950  g_channel[1].u_channel.u_capture.u_fifo.storage[11][7]$_DFFE_PP_ -> g_channel[1].u_channel.u_capture.u_fifo.storage[11][3]$_DFFE_PP_
   0.0998  ahb_haddr[7] -> u_ahb_decoder.dp_word[7]$_DFFE_PP_

.. code-block:: text

   shift setup ss_100C_1v60
   7.1342  scan_in[0] -> scan_lockup_0
   7.2556  scan_in[2] -> scan_lockup_3
   7.3597  scan_in[3] -> scan_lockup_4
   7.4608  scan_in[1] -> scan_lockup_1
   7.4686  scan_in[4] -> scan_lockup_5
   15.9619  scan_lockup_4 -> g_channel[4].u_channel.u_capture.u_fifo.storage[15][4]$_DFFE_PP_
   16.7766  scan_lockup_2 -> g_channel[1].u_channel.u_source.u_fifo.g_sync[1].u_wr_to_rd.sync_first$_DFF_PN0_
   16.9192  g_channel[2].u_channel.u_source.u_dac.dac_data[1]$_DFF_PN0_ -> scan_lockup_6
   17.4266  scan_lockup_0 -> g_channel[2].u_channel.u_bus.u_shadow.held_src_start[19]$_DFFE_PP_
   17.4294  scan_lockup_1 -> g_channel[2].u_channel.u_bus.u_bridge.ahb_rdata[7]$_DFFE_PP_

.. code-block:: text

   shift hold ff_n40C_1v95
   0.0522  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[1]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.ahb_rdata[1]$_DFFE_PP_
   0.0556  g_channel[1].u_channel.u_capture.u_correction.product_offset[8]$_DFF_P_ -> g_channel[1].u_channel.u_capture.u_correction.product_sum[23]$_DFF_P_
   0.0570  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[1]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[3]$_DFFE_PP_
   0.0571  g_channel[2].u_channel.u_trigger.u_coincidence.queue_entry[0][33]$_DFFE_PP_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[13]$_DFFE_PP_
   0.0574  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[16]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.ahb_rdata[16]$_DFFE_PP_
   0.0609  g_channel[2].u_channel.u_trigger.u_coincidence.next_residual[21]$_DFFE_PP_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[18]$_DFFE_PP_
   0.0610  g_channel[2].u_channel.u_capture.u_averager.wait_addr[2]$_DFF_P_ -> g_channel[2].u_channel.u_capture.u_buffer.p1_rdata[14]$_DFFE_PP_
   0.0655  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[25]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.ahb_rdata[25]$_DFFE_PP_
   0.0681  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[0]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.ahb_rdata[0]$_DFFE_PP_
   0.0691  g_channel[0].u_channel.u_bus.u_bridge.vec_rdata[4]$_DFFE_PP_ -> g_channel[0].u_channel.u_bus.u_bridge.ahb_rdata[4]$_DFFE_PP_

2. Release bars
===============

The release bars ran as a whole sign-off of their own, ``signoff run --release`` with ten cores, in the same
clone on the same layout, after the record had been committed (commit 2de7cb0), since the command compares a
release's figures with the record and will not write the record in the same run. Nothing was open:

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, antenna, coverage, macros, equiv, crossings,
         placement, parasitics, electrical, slack, corners, rtl, gatesim, mutants, power, routing, ir,
         exceptions, clocks, constrained, sdc, lvs, drc (73 minutes), goals, record (18 of 18 items)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS tonale_mss: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Own checks
=============

After the sign-off command, ``make signoff`` ran the project's own checks on the same layout. They are
given below.

======================== ========================================================================= =======
Check                    Result                                                                    Verdict
======================== ========================================================================= =======
excluded cells           0 of 245,400 instances                                                    pass
four-state reset         no unknown control output after reset, five channels                      pass
scan shift               16 chains, 128 bits each, through the routed netlist                      pass
clock trees              ``clk_vec`` skew at ss 0.350 ns against 0.30 ns (pending), the rest met   pass
floorplan and pin order  0 misses                                                                  pass
shift skew               7 crossing scan paths, worst hold slack 19.563 ns at 0.5 ns port skew     pass
route check              clean, setup +0.016 ns and hold +0.019 ns in the flow                     pass
views                    abstract and pin order pass; the ss model is off by up to 12.3 ps on      fail
                         nine late clock-to-output arcs against 10 ps, the ff model within 5.2 ps
======================== ========================================================================= =======

``make signoff`` therefore ended with status 1, on the view check alone.
