==================================
Run 03: placement of the fixed RTL
==================================

The RTL after the testbench fixes (commit 981f875, five channels) was placed by the same flow with four
threads.

=============================== ===================
Figure                          Value
=============================== ===================
synthesized cells               94,792
cell area with scan growth      1,094,490 um2
core                            2688.2 x 1787.0 um
die                             2708.5 x 1808.8 um
die area, aspect                4.90 mm2, 1.497
starting utilization            55.9%
scan chains                     16, 1204 to 1206 flops
lockup flops                    7
worst setup slack (ss, ideal)   +0.155 ns
total negative slack            0
=============================== ===================

Before repair, 47 endpoints missed by up to -0.358 ns, the worst into the averager's pipeline
(``u_averager.wait_source``). Repair resized 24,814 cells and added 4,626 buffers. The worst remaining path is the
``rst_ahb_n`` release into the vector-domain reset synchronizer, bounded at 14.5 ns, which crosses the die
through 18 buffers:

.. code-block:: text

   Startpoint: rst_ahb_n (input port clocked by clk_ahb)
   Endpoint: u_reset.u_sync_ahb_vec.sync_second$_DFF_PN0_
             (recovery check against rising-edge clock clk_vec)
                                       14.705   data arrival time
                                       14.860   data required time
                                        0.155   slack (MET)
