======================================================
Run 06: estimates by the kit's extraction rules, final
======================================================

Every stage from timing-driven placement on now estimates wires by the
kit's worst-case extraction rules. The flow ran to the final stage, the GDS
and the hand-off views. The setup miss at ss was listed in a scratch pending
list, so that detailed routing and the later stages ran.

Placement and clock trees
=========================

With the heavier wires the placement repair ended at -0.432 ns (ideal
clocks), against +0.277 ns before. The worst paths ran from the channel 2
waveform buffer read registers into its interpolator. That interpolator
stood in the 146 um gap between the channel 2 and channel 3 waveform buffers
(x 1563 to 1670 um, y 13 to 193 um), while its read registers spread over
y 160 to 767 um. The other channels kept their interpolators in the middle
band.

The trees came out as below on the placement estimate. The stage inserted
2,850 hold buffers and ended at -1.053 ns of setup at ss, on the recovery
check of ``u_reset.u_sync_ahb_vec`` from ``rst_ahb_n``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - clk_vec
     - 4.308 to 4.553
     - 0.246
     - 1.718 to 1.851
     - 0.132
   * - clk_smp
     - 3.755 to 3.815
     - 0.060
     - 1.528 to 1.570
     - 0.042
   * - clk_ahb
     - 3.099 to 3.243
     - 0.145
     - 1.220 to 1.281
     - 0.061

Routing
=======

Global routing left no overflow. The three repair rounds on global routes
read -1.095, -3.350 and -2.055 ns at ss, so each round after the first lost
slack. Detailed routing took 692 s and ended with no violation, and
the extracted setup slack (-2.186 ns) was within 0.13 ns of the last global
route estimate. The rounds now run as trials, and a round that loses setup
slack is taken back.

Final figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss, func / shift
     - -2.189 ns (TNS -219.6) / +7.053 ns
   * - Hold at ff, func / shift
     - +0.079 / +0.030 ns
   * - Register skew at ss, clk_vec / clk_smp / clk_ahb
     - 1.113 / 0.423 / 0.212 ns
   * - Router violations, antenna violations, wiring faults, unrouted nets
     - 0, 0, 0, 0
   * - Signal wire length
     - 5.13 m
   * - Standard cell area (macros left out)
     - 1,312,265 um2, 69.5% of the core less the SRAMs
   * - Queries in the constraints that match nothing
     - 0 in func, 0 in shift

The check after the final stage failed, as it must, on the functional
mode's unconstrained endpoints, eleven AHB inputs that no logic reads::

  check_route: FAIL    tonale_mss:constrained:check_setup/func          12
  check_route: 1 failure(s), 1 pending

The register skew of ``clk_vec`` grew from 0.246 ns on the placement
estimate to 1.113 ns once routed. The tree is balanced on estimates only and
nothing evens it out after routing. That, the port budgets behind the tree
and the channel 2 interpolator placement are open.
