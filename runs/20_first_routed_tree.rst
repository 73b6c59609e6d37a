=====================================================================
Run 20: first routed layout of the release 1.1 clock distribution
=====================================================================

Tree P of run 19 was routed, repaired and finished with eight threads: the flow of commit 9aa5177 with the
gate roots of each gap on the register taps and the routed repair working to 0.85 of the slew limit. The
stage reports extract with OpenROAD as the sign-off does. No sign-off check was run on this layout.

1. Figures
==========

The flow's figures after each stage are given below for ``clk_vec``, with the worst setup slack at
ss_100C_1v60 and hold slack at ff_n40C_1v95 over both modes.

=================== ============== ============= ============ =========== ===========
Stage               mean, ss (ns)  skew, ss (ns) skew, ff     setup (ns)  hold (ns)
=================== ============== ============= ============ =========== ===========
tree                3.490          0.344         0.147        +0.692      +0.100
global route        3.564          0.369         0.160        +0.063      +0.088
routed, repaired    3.631          0.458         0.169        +0.011      +0.099
=================== ============== ============= ============ =========== ===========

The other clocks ended at 3.546 and 3.566 ns mean at ss, with skews of 0.141 and 0.303 ns at ss and 0.051 and
0.121 ns at ff. The clock buffers and stages of the final layout, by ``scripts/tree_figures.tcl``, are given
below against release 1.0 rebuilt from commit 68907e4.

=========== ====================== ====================== ==================
Clock       buffers, area 1.0      buffers, area run 20   stages 1.0 / run 20
=========== ====================== ====================== ==================
clk_vec     1,445, 25,885 um2      1,206, 20,091 um2      16 to 19 / 7 to 9
clk_smp     378, 5,650 um2         335, 3,924 um2         20 / 7 to 9
clk_ahb     301, 5,675 um2         400, 4,315 um2         22 to 23 / 7 to 9
=========== ====================== ====================== ==================

2. What failed
==============

- The routed repair started at +0.646 ns of setup and 1,747 pins over its limit of 0.425 ns, and its rounds
  ended at +0.011 ns.
- The two rounds that repair the scan-enable distribution with ``scan_en`` free were undone: their new
  wires took the converter outputs (``cnv_dac_data[16]``) to -1.960 ns, and repair brought them back only to
  -0.314 ns. The distribution kept up to 1.59 ns of slew at its buffers, which the sign-off's electrical
  check would fail. Release 1.0 kept both rounds.
- The gate roots north of gap 3 read 0.50 to 0.51 ns of slew at their inputs, on the tap that also drives
  the register roots there.
- Routing added 0.14 ns of ``clk_vec`` skew at ss against the tree stage, 0.09 ns of it in the repair.

The gate roots got taps of their own and the repair a share of 0.90 (commit 9aa5177, tree Q of run 19).
