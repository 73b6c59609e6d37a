=================================================
Run 14: read-data registers held beside the pins
=================================================

The flow of run 13 with one repair round on global routes, and with every SRAM read-data register (480 of
them) held just outside its macro's halo, level with its pin, during global placement and legalized from
there. Netlist of the RTL freeze. The route stage was stopped after its repair round, so there is no routed
layout.

=============================================== ===================== =====================
Figure                                          Run 13                Run 14
=============================================== ===================== =====================
placement, worst setup (estimated)              +1.051 ns             +1.080 ns
after the trees, setup ss / hold ff             +0.378 / +0.100 ns    +0.521 / +0.100 ns
first global route, setup at ss                 +0.278 ns             +0.063 ns
overflow after the repair round                 none                  12,156
after the repair round, setup at ss             -0.302 ns             -3.320 ns (TNS -241)
=============================================== ===================== =====================

The held registers and the mux in front of each one filled the rows along the macro edges, where the read-data
pins and their buffers already crowd the gaps. The repair round then added 2,845 buffers for slew and load,
and the incremental route overflowed and detoured the converter outputs (``cnv_dac_data[9]``, -3.9 ns before
the repair). Holding the registers was dropped. Run 15 repeats run 13's placement with one repair round.
