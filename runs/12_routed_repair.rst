=========================================================
Run 12: soft-blocked outer channels, repair after routing
=========================================================

The flow of run 11 with soft blockages in the outer channels and a new stage that repairs timing, slew and
load on the extracted routed layout. Netlist of the RTL freeze, commit 5fa6de5 with the flow changes of
commit 9950bd4 in progress. The whole layout took 35 minutes with eight threads. A sign-off run of the slack,
electrical, clock and antenna checks followed on the final DEF.

Results
=======

=============================================== ================================== ==========================
Figure                                          Flow                               Sign-off
=============================================== ================================== ==========================
after the trees, setup ss / hold ff             +0.438 / +0.100 ns
first global route, setup at ss                 +0.159 ns
after antenna repair and repair rounds          -0.350 ns
detailed route, setup at ss                     -0.511 ns
repair on the routed layout                     -0.516 ns, rounds 2 and 3 undone
final, setup at ss, func                        -0.523 ns                          -0.302 ns (13 endpoints)
output setup at ss, ``cnv_dac_data[7]``         met                                -0.098 ns
final, hold at ff                               +0.095 ns                          met
slew and capacitance misses at ss               185, 2 pins                        920, 2 pins
antenna                                         0 nets                             9 nets
clk_vec skew at ss (insertion)                  0.917 ns (5.23 to 6.15)
router violations, unrouted nets                0, 0
=============================================== ================================== ==========================

Causes
======

- The worst setup paths are in the sample domain of channel 3, from the source FIFO read pointer through the
  head-word compare to the DAC register (about 9.5 ns of logic in the 10 ns period), and in its interpolator.
  The wires there detour round the crowded gaps next to column 3.
- The ``clk_vec`` skew rose from 0.15 ns after the tree to 0.92 ns after routing. Setup repair had cloned
  the last trunk buffer and hung the clones on the trunk, whose slew reached 0.56 ns. The tree is now kept as
  built once the roots are balanced.
- Sign-off counted 520 slew misses at scan-enable pins (worst 3.97 ns). Both modes hold ``scan_en``
  constant, so the flow's repair left its nets alone. Repair now takes nets under case analysis too.
- The nine antenna nets pass the router's own check: the kit's cell abstract gives the diode cell a gate area,
  so every diode lowered its net's ratios about eightfold there (428 against 3,531 on one met4 net). The flow
  now reads a copy of the abstracts without that gate area, and the router's check then finds the same nine
  nets as the sign-off.
- The repair on the routed layout kept one round. The others left hundreds of routing violations round their
  changes and were taken back, so the routed layout has little room left for repair.
