========================================================
Run 07: repair rounds as trials, routed and handed off
========================================================

The placement and clock trees of run 06 were kept. The route stage ran again
with each repair round on global routes as a trial, and the second round,
which took setup from -1.095 to -3.350 ns at ss, was taken back::

  route: round 2 took setup to -3.350 ns (-283.7), back to -1.095 ns (-19.6)

The setup miss at ss stood in a scratch pending list, so the flow went on
through detailed routing, the final stage, the GDS merge and the hand-off
views. Detailed routing ended with no violation after 42 s, against 692 s
in run 06.

Results
=======

The figures below come from the final stage, on parasitics extracted with
the kit's worst-case rules at ss and best-case rules at ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup at ss, func (WNS / TNS)
     - -2.189 / -219.6 ns
     - -1.023 / -17.4 ns
   * - Setup at ss, shift
     - +7.053 ns
     - +7.366 ns
   * - Hold at ff, func / shift
     - +0.079 / +0.030 ns
     - +0.082 / +0.068 ns
   * - Register skew at ss, clk_vec / clk_smp / clk_ahb
     - 1.113 / 0.423 / 0.212 ns
     - 0.621 / 0.375 / 0.210 ns
   * - Insertion at ss, clk_vec
     - 4.446 to 5.559 ns
     - 4.418 to 5.039 ns
   * - Router violations, antennas, wiring faults, unrouted nets
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Signal wire length
     - 5.13 m
     - 4.92 m
   * - Standard cell area (macros left out)
     - 1,312,265 um2
     - 1,297,196 um2 (68.7% of the core less the SRAMs)

The worst setup paths at ss in the functional mode were these.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - -1.023
     - ``rst_ahb_n`` to the recovery check of ``u_reset.u_sync_ahb_vec``
   * - -0.644
     - channel 4 bridge ``held_addr`` to ``u_status.drop_count`` (``clk_ahb`` to ``clk_vec``, 4.5 ns bound)
   * - -0.561
     - channel 3 bridge ``held_addr`` to ``u_status.flags``
   * - -0.088
     - channel 2 waveform buffer read register to the interpolator
   * - -0.080
     - ``vec_event[67]`` to ``u_vec_input.input_event[67]``

The ``rst_ahb_n`` bound of 14.5 ns is absolute, while its input delay is
taken from the mean ``clk_ahb`` arrival (3.2 ns at ss), so only about 1.3 ns
are left to cross the die. The bridge paths run from the held address through
the status decode within the 4.5 ns crossing bound.

The check after the final stage listed the setup miss as pending and failed
on three rows::

  check_route: FAIL    tonale_mss:constrained:check_setup/func          12
  check_route: FAIL    tonale_mss:electrical:slew                       60
  check_route: FAIL    tonale_mss:electrical:capacitance                96
  check_route: 3 failure(s), 1 pending

The unconstrained endpoints are eleven AHB inputs that no logic reads. The
capacitance misses are SRAM read data pins, whose Liberty allows 27.56 fF
and which drive up to 401 fF. The slew misses lie on SRAM data inputs of
channel 4 (up to 2.12 ns) and on antenna repeaters added by the router after
the last repair. No instance lies outside the restricted list.

``signoff run --only slack,electrical`` on this layout read slack within
0.11 ns of the flow, but far more slew misses, and one net far slower.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow
     - Sign-off
   * - Setup, func, ss
     - -0.644 ns
     - -0.574 ns (57 endpoints)
   * - Recovery, func, ss
     - -1.023 ns
     - -1.13 ns (2 endpoints)
   * - Hold, worst
     - +0.068 ns
     - +0.039 ns
   * - Slew at ss / capacitance
     - 60 / 96 pins
     - 316 / 96 pins, worst ``antbuf62259/A`` at 6.57 ns

The GDS (337 cells, 2689.16 x 1795.2 um) and the views (abstract LEF, ss and
ff timing models, netlists with and without supplies, SPEF at ss and ff, SDC
of both modes) were written. Not run: DRC and LVS of the GDS, IR drop, and
the rest of the sign-off.
