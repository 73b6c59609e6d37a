===================================================
Run 25: the first layouts with spare cells
===================================================

The development layouts of release 1.2 placed the spare groups and the buffer lattice (design plan, section
7) before global placement and took them through every stage to the final database. The spares stage
itself behaved as planned from its first run: 95 groups and 571 lattice sites, 23,787 um2, and on the
placement the spare report gave 148.7 um to the farthest complete group and 49.1 um to the farthest lattice
buffer. The equivalence, RTL, structure and crossing checks of the sign-off passed on the first final layout
with spare cells (build ``d1``, commit 3866410 with the tree stage of release 1.1): the structure check
reported nothing of the open spare outputs or tied inputs, so the configuration needs no entry for them.

The clock trees did not. Every layout below missed the skews of release 1.1, and most broke a limit that
release 1.1 met. The table gives the final stage's figures (OpenROAD on the kit's extraction rules) or, where
the route stage stopped, the figures at global routing.

============ ================================= ============ ============ =============== ====== ==========
Layout       Tree stage and placement          Setup, ss    Hold, ff     Skew at ss      tt     Slew at ss
                                                                          vec, smp, ahb   pins   (count)
============ ================================= ============ ============ =============== ====== ==========
``d2``       release 1.1 tree                  +0.005       +0.097       0.807, 0.474,   347    19
                                                                          0.278
``pnr``      tree sized at tt, spare flops on  +0.059       +0.098       0.843, 0.489,   9      6, and 1
             the builder's leaves                                         0.262                  capacitance
``d3``       and a leaf of their own           +0.040       +0.099       0.835, 0.470,   4      19
                                                                          0.225
``r2``       and capture units kept together   -0.502 (GR)               1.278 (GR)      
``d4``       ``d3`` with split clock gates     -1.637 (GR)               0.492 (GR)
``d5``       ``r2`` with split clock gates     -0.259 (GR)               0.509 (GR)
``r3``       ``d5`` with converter nets        -0.652 (GR)               0.471, 0.831
             weighted                                                     (GR)
============ ================================= ============ ============ =============== ====== ==========

Causes found
============

- **A clock gate whose registers lie on both sides of an SRAM.** On ``pnr`` the read-data gate of channel
  2's capture buffer stood in gap 1 and four of its registers in gap 2, 450 um away across the macro; they
  arrived at 4.22 ns at ss against a mean of 3.56 ns, and set the skew of ``clk_vec``. On ``r2`` the same
  happened to a wave-buffer gate of channel 1 (5.00 ns). The branch balance works on each branch's mean and
  cannot mend the spread inside one. The tree stage now copies such a gate beside its far registers when
  they lie over 300 um apart (4 to 5 gates on these placements).
- **Spare flops on the builder's leaves.** With 20 registers on a ``clkbuf_16``, 17 leaves that carry spare
  flops could not keep 104.5 ps at tt at any size, and the worst such pin read 0.159 ns on the routed
  ``pnr``. Each group's flops now get a ``clkbuf_8`` leaf of their own, fed like the leaf that the builder
  gave them: the worst spare-leaf pin then read 0.066 ns at tt (``d3``). A first version fed the new leaf from
  a tap net where the builder had given the flops a root of their own, and put them 1.1 ns early; such flops
  now keep their root.
- **Tree nets over the slew limit at ss.** The builder's inner nets (``clkbuf_1_0_0`` and ``clkbuf_3_*`` of
  ``clk_vec``'s south root in gap 0, and a ``clkbuf_16`` that feeds 15 leaves of the north root in gap 3)
  read 0.51 to 0.67 ns at ss after routing. Those nets are kept from repair, so nothing mended them. The
  routed round now sizes such a driver up one step; a first version that also buffered drivers already at
  ``clkbuf_16`` and read every pin of the gates put a buffer behind the centre buffer of ``clk_vec`` and the
  scan-enable tree (``d3b``: skew 1.063 ns) and was taken out.
- **Delay cells that drive registers.** The branch balance puts a ``clkdlybuf4s50_1`` ahead of an early
  branch; where a region root drives its registers itself, that cell drives 20 registers at 0.43 to 0.72 ns
  at tt, and the routed round buffers it with a ``clkbuf_16``. Not changed in this release.
- **Output ports at the route gate.** With the capture units kept together (design review row of the
  capture path, plan section 6), channel 0's DAC registers moved from the west band into gap 0, and
  ``cnv_dac_data[11]`` read -0.259 ns at global routing while every register and macro endpoint was met.
  The router's timer reads outputs 0.10 to 0.36 ns worse than OpenROAD (tools/README.rst), so the gate now
  gives output ports that much more room. Weighting the converter nets as well (``r3``) pulled those
  registers east, but their inputs from channel 0's source FIFO then missed by 0.65 ns, behind a
  ``clk_smp`` skew of 0.83 ns; that weighting was dropped.
- **Two crashes of the routed repair**, each on a net or output that the repair had taken out while the
  scan-enable rounds held the other nets; both walks now skip what is gone.

What was not done
=================

The cause of the larger ``clk_smp`` and ``clk_vec`` spreads on the placements with the capture units kept
together was not found beyond the far gates. The ``d4`` stop at -1.637 ns was not traced, since the route
stage then wrote no path report (it does now). Each of these layouts was judged on the flow's own figures;
no whole sign-off ran on them.
