=====================================
Run 00: trial synthesis and channels
=====================================

The first synthesis of the complete RTL (commit 94a6277) was run at six channels with the restricted cell
list, a 6.0 ns aim on ``clk_vec`` and registers kept by name. It gave the counts below, from
``build/synth/cells.rpt``.

========== ========= ========== ================
CHANNELS   Cells     Registers  Cell area (um2)
========== ========= ========== ================
6          113,012   21,702     1,123,479
5          92,343    18,100     942,241
========== ========= ========== ================

A channel came to about 18,700 cells (trigger path 7,300, source path 5,300, capture path 4,000, bus region
1,600) and the top to about 600. Six channels lie 23,000 cells above the planned 90,000 and five lie 2,300
above it, so ``CHANNELS`` was set to 5. Four channels would give about 75,000.

The estimate's worst path at that point ran from the synchronized sample reset, used as data, into about 50
queue enables of the coincidence unit. The level now passes a two-stage synchronizer first.

After the testbench fixes (commit 981f875) the design synthesizes to 94,792 cells, 19,265 registers and
973,661 um2 at five channels, with no instance outside the restricted list (``excluded_cells 0``).
