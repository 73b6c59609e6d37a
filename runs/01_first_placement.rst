==========================
Run 01: first placement
==========================

The first layout of the real netlist (commit 3639704, five channels) ran the flow from the floorplan to a
repaired, detail-placed layout. It decided the macro arrangement and showed two scan faults.

Floorplan
---------

The measured cell area with the scan growth gave a core of 2668.9 x 1773.4 um, narrower than the 2.87 mm that
rows of four need, so the turned arrangement was taken (DR-10). Its first form put each channel's pair side by
side in rows of six and failed: ten macros need rows of five. The macros now stand in one column a channel,
capture buffers north and waveform buffers south. The first placement then stopped at 104% utilization
(``GPL-0301``), because soft blockages filled every gap between macros, 146 um wide here. Only gaps under 80 um
are now blocked.

Timing
------

With ideal clocks at ss_100C_1v60, 5% OCV, 0.27 ns uncertainty and scan flops, the worst setup slack was
+0.277 ns after repair, well inside the goal of -0.45 ns.

Scan
----

The scan shift simulation failed on 10 of 16 chains. The 162 clock gates that synthesis inferred had their
test enable tied low, so the flops behind them did not shift. The scan flop swap now connects every clock
gate's SCE to ``scan_en``. The shift check with clock ports skewed by 0.5 ns then showed hold misses of -0.20
to -0.43 ns at the heads of chains whose first flop is on ``clk_smp`` or ``clk_ahb``, since the tester launches
``scan_in`` on ``clk_vec``. Such chains now start with a falling-edge flop on ``clk_vec``. After both fixes
all 16 chains shift in simulation and the worst crossing has 19.7 ns of hold slack under the skew.
