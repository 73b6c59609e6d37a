=================================
Run 10: first whole sign-off run
=================================

The sign-off command ran every check, in both modes, on the routed layout of run 09 (commit 7052127) and its
GDS, with twelve cores. It is the first whole run, made to find every open item.

Verdicts
========

The lines below are the verdicts from the run's summary, in the order the command printed them.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   6 of 19 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  slack        47 of 48 items passed
   PASS  corners      12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       20 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed

Failing items
=============

- slack, setup at ss: -0.783 ns over 2 endpoints, from ``dout0[11]`` of channel 4's waveform buffer to its
  read-data register. Hold passes at every corner in both modes.
- electrical: 3,312 slew pins at ss (worst 3.02 ns on ``din0[27]`` of the same macro) and 95 capacitance pins
  (``dout0[11]`` drives 493 fF against 27.56 fF). These pins sit at the macro at the east end of the south row,
  whose data wires cross the macro gap to registers in the middle band.
- clocks: 108 of 19,272 clock pins have more than 150 ps of slew at tt, worst 337.6 ps at a lockup flop. The
  lockup flops hang on clock nets that the tree builder does not buffer.
- antenna: 24 nets break a rule, the worst ``scan_in[4]`` at a lockup flop with a ratio of 3,487 against 2,774.
  The flow's own antenna check found none on the same layout.
- crossings: no ``[[crossing]]`` entry existed, so all 210,152 crossings were unlisted. The command's drafts
  gave the entries now in the sign-off configuration. A crossings-only run on the same layout with those
  entries then passed every item of the check.

The DRC deck had not finished when this record was written, so DRC, and the goals, record, faults and levels
checks that the summary prints last, are not reported here.

IR drop and power pass, as estimates, since the SRAM power is only its Liberty figure plus 4 mW a macro. The
causes above and the next steps (read-data registers held beside their macros, repair after detailed routing,
lockup clocks taken from buffered clock nets) stand in the pending list.
