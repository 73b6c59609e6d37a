================================================
Run 05: first detailed route, and its extraction
================================================

The same netlist and placement as run 04 went through three rounds of
repair on global routes. The rounds read -0.485, -1.928 and +0.049 ns of
setup slack at ss, so the third passed the gate (hold +0.116 ns at ff), and
detailed routing ran.

Detailed route
==============

Detailed routing took 108 s at 8 threads and closed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations
     - 0
   * - Antenna violations (``check_antennas``)
     - 0
   * - Wiring faults (``check_wiring``)
     - 0
   * - Signal wire length
     - 5.26 m
   * - Global route overflow
     - 0

Extraction
==========

The routed layout was extracted with the kit's worst-case rules for ss and
its best-case rules for ff. Setup then failed by far::

  route          func_slow   max  wns   -2.897 tns   -347.581
  route          func_fast   min  wns    0.091 tns      0.000
  route          shift_slow  max  wns    7.452 tns      0.000
  route          shift_fast  min  wns    0.091 tns      0.000

The register skew of ``clk_vec`` at ss grew to 0.816 ns, with an insertion
delay of 3.59 to 4.40 ns against 2.73 to 2.86 ns on placement estimates. A
``clk_ahb`` branch buffer (``clkbuf_1_0_0_clk_ahb``) drove 0.436 pF with a
slew of 0.66 ns. The worst groups were these.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst endpoint
   * - clk_vec
     - -2.90
     - channel 2 interpolator ``held`` registers, from ``u_address.data_odd``
   * - clk_ahb
     - -1.29
     - ``ahb_hrdata[2]``
   * - asynchronous
     - -0.93
     - ``u_reset.u_sync_ahb_vec`` recovery from ``rst_ahb_n``
   * - path delay
     - -0.65
     - channel 4 capture port-0 clock gate enable, from the bridge
   * - clk_smp
     - -0.23
     - channel 1 ``u_dac.dac_data``

Every stage had estimated wires from one layer's values, which gave about
half the capacitance that the kit's rules extract, so the tree builder,
every repair and the gate worked on wires that were too fast. Every stage
now estimates by the kit's worst-case extraction rules
(``set_extraction_rules_file``), as the sign-off reads ss. Run 06 records
the result.
