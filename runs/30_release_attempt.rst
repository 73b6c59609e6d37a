==============================================
Run 30: the second release attempt of 1.2
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 3c6893b beside the lock, with an
empty ``build/`` (a link to a folder outside the clone), at eight threads. The flow is run 29's with the
routed repair working to 0.88 of the slew limit with no further margin inside its slew repair. The layout
went from synthesis to the GDS, the whole sign-off ran on it, and then the project's own checks.

The sign-off command gave **SIGNOFF OPEN** (not signed off): 27 checks passed, DRC (3,376 s) and LVS of the
merged GDS among them; slack and electrical were open, each failing on an item that ``signoff/pending``
lists; frozen, rebuilt, levels, faults and record had nothing to judge. The record that ``--record`` wrote
into the clone was not committed, since the run did not pass.

============================================ ============================= =============================
Figure                                       Run 30 (3c6893b)              Release 1.1 (run 24)
============================================ ============================= =============================
setup at ss, sign-off                        -0.001 ns (one endpoint)      +0.115 ns
hold at ff, both modes, sign-off             +0.040 ns                     +0.046 ns
pins over the 0.5 ns slew limit, sign-off    2 (0.527, 0.522 ns)           0
power at the bench workload, sign-off        218.93 mW (estimate)          213.26 mW
port slack, hand-off views, ss / ff          -0.077 / +2.114 ns at outputs +0.038 / +0.156 ns
                                             (``cnv_dac_data[3]``)
skew at ss, vec, smp, ahb (clock check)      0.571, 0.305, 0.367 ns        0.505, 0.178, 0.446 ns
skew at ff, vec, smp, ahb                    0.245, 0.115, 0.124 ns        0.178, 0.106, 0.155 ns
mean insertion at ss, vec, smp, ahb          3.340, 3.295, 3.210 ns        3.538, 3.544, 3.499 ns
balance at ss, smp and ahb against vec       0.045, 0.130 ns               within 0.15 ns
spare cells                                  95 groups, 571 lattice        none
                                             buffers, 1.80% of the placed
                                             cells, reach 148.7 / 49.1 um
standard-cell area, utilization              1,318,195 um2, 66.7%          (run 24's record)
router violations, antennas, wiring faults   0, 0, 0                       0, 0, 0
============================================ ============================= =============================

The setup miss is channel 1's averager, ``add_source[0]`` to ``write_sum[29]`` (-0.001034 ns, the only
endpoint of 47,597 that misses). The flow's final stage read the same figure in OpenROAD; the router's own
timer read -0.141 ns on channel 0's DAC outputs, which it times 0.10 to 0.36 ns worse than the sign-off.
Both pins over the slew limit are on one pair of repeaters, ``load_slew64560`` and ``load_slew64561``, in
both modes. The port-slack report's worst output is ``cnv_dac_data[3]`` at -0.0767 ns at ss, channel 0's DAC
data on the east edge about 2.2 mm from its registers; its inputs keep +0.433 ns of setup and +0.150 ns of
hold.

The project's own checks, run by ``make signoff`` after the sign-off command:

================================= =======================================================================
Check                             Result on run 30
================================= =======================================================================
excluded cells                    0, spare cells included
four-state reset simulation       PASS
scan shift, 16 chains             PASS, 128 bits each
floorplan, pin order and scan     0 misses
shift hold with skewed pins       PASS, worst 19.710 ns at 0.5 ns of port skew
scan enable                       PASS, 20.248 ns inside the bound at the closest pin
clock check                       FAIL: the skew of ``clk_smp`` at ss (0.305 ns against 0.30 ns) was
                                  not pending then, and is listed since; the other skews missed are
                                  pending; insertion and balance met
route check                       clean, one item pending
hand-off views                    PASS: abstract, both models (698 arcs within 0.010 ns), pin order
spare report                      PASS: 95 groups, 571 lattice buffers, 1.80% of the placed cells, reach
                                  148.7 and 49.1 um
================================= =======================================================================

``make signoff`` ended with status 1. The sign-off's mutant check passed its items and noted three
survivors (18, 94 and 98), the ones that the test plan answers; the testbench is locked for this release.
