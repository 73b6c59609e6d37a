=====================================================================
Runs 22 and 23: the first whole sign-off of the 1.1 trees, and its fix
=====================================================================

Run 22
======

``make signoff`` with ``--record`` ran in a clean clone of commit 505a192 with an empty ``build/``. The
layout came out bit for bit as that of run 21 (the same DEF at the eco and final stages), and the flow's
route check passed with the slack rows that the final stage now reads from OpenROAD (setup +0.116 ns, hold
+0.068 ns, as the sign-off). The sign-off command failed one check:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed
         fail slew/func/tt_025C_1v80: 207.87 ps (at most 150), g_channel[4].u_channel.u_bus.u_shadow.held_gain[8]$_DFFE_PP_/CLK; 169 of 19272 pins over
         fail slew/shift/tt_025C_1v80: 207.87 ps (at most 150), ...; 169 of 19272 pins over

Design, size, structure, grid, bench, macros, antenna, coverage, equivalence, crossings, placement,
parasitics, electrical, slack, corners, gate-level simulation, RTL, mutants, power, exceptions, constrained,
SDC, IR drop, routing and LVS passed; the lock check had nothing to compare, because the clone stood
outside the project's folder, and the run was stopped during DRC once the clock check had failed. No
record was committed from it.

The 169 pins lay behind leaf buffers of 13 to 27 registers (``clkbuf_4`` and ``clkbuf_8``), four
configuration clock gates (``sdlclkp_4``) that drive 11 registers each, and one delay cell (``clkbuf_2``)
that drives 13. The tree stage sizes them for 0.25 ns at ss on estimated wires and never reads tt, where
the specification sets 150 ps (design review DR-41).

Run 23
======

The routed repair of commit 2daf6e3 times the clock pins at tt before its timing rounds (OpenROAD, maximum
extraction) and sizes up, or buffers with a ``clkbuf_16``, every driver whose pins exceed 95% of the limit.
Run 23 reran the repair and final stages on the routed database of run 21: 880 pins of 61 drivers lay over
142.5 ps on that extraction; 52 drivers were sized up and 9 clock gates buffered, after which no pin was
over. The sign-off command's clock, slack and electrical checks then passed on the final layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=9.09 setup_slack_ns=0.1154 hold_slack_ns=0.046259

The buffers behind the gates made the configuration registers of ``clk_ahb`` the latest of that clock,
about 0.12 ns later than before, so its skew rose from 0.325 to 0.446 ns at ss and from 0.122 to 0.155 ns
at ff, the last a new miss of the design plan's 0.15 ns (listed in the pending list). ``clk_vec`` went from
0.485 to 0.505 ns at ss. The delay cell ahead of each such gate (a ``clkbuf_2``) could give back the
buffer's delay; that was not tried. Hold in shift at ff fell from +0.068 to +0.046 ns.

================================ ============== ============== ============== ==============
Figure, own clock check          ``clk_vec``    ``clk_smp``    ``clk_ahb``    run 21
================================ ============== ============== ============== ==============
mean insertion, ss               3.538 ns       3.544 ns       3.499 ns       3.539, 3.548, 3.497
skew, ss                         0.505 ns       0.178 ns       0.446 ns       0.485, 0.173, 0.325
mean insertion, ff               1.314 ns       1.310 ns       1.283 ns       1.314, 1.312, 1.282
skew, ff                         0.178 ns       0.106 ns       0.155 ns       0.177, 0.100, 0.122
clock buffers                    1,239          314            408            1,239, 314, 399
their area                       20,557 um2     4,706 um2      4,601 um2      20,395, 4,581, 4,317
stages from pin to register      7 to 9         7 to 9         7 to 10        7 to 9
================================ ============== ============== ============== ==============

Run 24 (``runs/24_release.rst``) rebuilt this layout in a clean clone.
