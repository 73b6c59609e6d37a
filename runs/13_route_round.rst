===============================================
Run 13: a second repair round overflows routing
===============================================

The flow of run 12 with the clock tree kept from repair once built, 30% margins on slew and load, 0.2 ns of
setup margin behind the tree, repair of the scan-enable nets, and the cell abstracts without the diode's gate
area. Netlist of the RTL freeze, flow of commit b524878. The route stage stopped with an error, so there is no
routed layout.

Results
=======

=============================================== ===================== =====================
Figure                                          Run 12                Run 13
=============================================== ===================== =====================
after the trees, setup ss / hold ff             +0.438 / +0.100 ns    +0.378 / +0.100 ns
clk_vec skew at ss after the trees              0.149 ns              0.329 ns
first global route, setup at ss                 +0.159 ns             +0.278 ns
antenna violations and diodes at global route   477, 222              399, 187
after repair round 1, setup at ss               -0.350 ns             -0.302 ns
repair round 2                                  undone (-2.29 ns)     stopped (GRT-0232)
=============================================== ===================== =====================

Cause and fix
=============

In its second round on global routes the repair found 20,646 slew and 765 capacitance misses (1,892 and 21
in the first) and added 21,575 buffers, and the incremental route then overflowed on 41% of the die. In run 12
the second round had also lost setup and was taken back. The flow now makes one round on global routes, and a
round whose routes overflow is taken back rather than stopping the stage. After round 1 the worst path was the
port-1 read data of channel 3's waveform buffer (-0.302 ns), whose registers the placer had put away from the
pins. The read-data registers are now held beside their SRAM pins during global placement (run 14).
