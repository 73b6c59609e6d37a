==========================================================
Run 04: clock trees and the gate ahead of detailed routing
==========================================================

The flow ran from the synthesized netlist (92,343 cells, 18,100 registers,
five channels, ten SRAMs) through the new ``cts`` stage to global routing
(``make route`` at 8 threads). Wire estimates were still set from the
resistance and capacitance of one layer (met2 for signals, met3 for clocks).

Clock trees
===========

The ``clk_vec`` trunk took three ``clkbuf_16`` over the 1,344 um from the west
port to the die centre, and the tree builder kept it and balanced the tree
below its last buffer. The skew bound was 0.15 ns and the slew aim 0.25 ns.
The figures below are the late arrivals at the rising-edge registers (clock
gates and SRAM pins left out), on placement estimates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - clk_vec
     - 12,788
     - 2.725 to 2.862
     - 0.136
     - 1.070 to 1.119
     - 0.049
   * - clk_smp
     - 3,209
     - 2.477 to 2.508
     - 0.032
     - 1.007 to 1.025
     - 0.018
   * - clk_ahb
     - 2,103
     - 1.925 to 2.056
     - 0.131
     - 0.740 to 0.792
     - 0.052

After the constraints were read again with the tree built, setup and hold
were repaired in both modes, at ss for setup and ff for hold, with 1,370 hold
buffers. The stage ended with +0.006 ns of setup slack at ss and +0.101 ns of
hold slack at ff in both modes.

Global route and the gate
=========================

Global routing on met1 to met4 left no overflow. Antenna repair then added
296 diodes and 126 repeaters after the repair on global routes, and the
stage stopped as it must::

  route_repaired func_slow   max  wns   -0.409 tns     -8.213
  route: timing on global routes is too far off for detailed routing: setup func_slow -0.409 ns

With antenna repair moved ahead of the timing repair the stage stopped
again at -0.485 ns. The repair had reached +0.074 ns in its own rows, and its
last step, after which the changed nets are routed again, read -0.490 ns.
The worst paths ran from the channel 2 waveform buffer read registers into
the interpolator. Their launch clock was 3.34 ns on global routes against a
mean of 2.96 ns, since the clock gates' branches read 0.4 ns later there than
on placement estimates (register skew of ``clk_vec`` 0.493 ns on global
routes). ``repair_clock_tree`` brought that skew to 0.447 ns only.

The repair on global routes now runs in up to three rounds, and a round that
leaves setup short is followed by another. Run 05 records the result.
