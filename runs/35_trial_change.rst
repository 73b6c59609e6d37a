==================================================
Run 35: trial change on the released base of 1.2
==================================================

The change stage ran in a scratch folder (``build/trial``) of run 33's clean clone, on the base that run 33
built from commit 56ff6c2. Its checksums are those of the released base (``tools/released_base.txt``,
commit d22eeba, which ``make base-record`` wrote from that same build), and the stage checked so before it
changed anything. The edit is run 28's, on the same nets of the new base: two spare inverters of group 70 in
series into the D input of a configuration register of channel 4.

.. code-block:: text

   connect spare_g070_inv_0/A  net3262
   connect spare_g070_inv_1/A  spare_g070_inv_0/Y
   move    g_channel\[4\].u_channel.u_bus.u_config.config_ratio\[29\]$_DFFE_PN0P_/D  spare_g070_inv_1/Y

The commands were ``make change change-gds CHANGE_EDIT=<edit> CHANGE_DIR=build/trial`` and ``make
change-signoff CHANGE_DIR=build/trial``. The trial is not released, and no configuration in the repository
names its edit.

Change stage
============

.. code-block:: text

   change: no patch in eco/, so the RTL and testbench are the base's
   change: the base matches the released base (tools/released_base.txt)
   edits                            3
   nets_edited                      4
   nets_rerouted                    10
   nets_moved_by_router             6
   components_changed               0
   router_violations                0
   antenna_violations               0
   setup/func/ss_100C_1v60          0.124
   hold/func/ff_n40C_1v95           0.039
   change: the change matches the released base (tools/released_base.txt)

No cell was added, removed, moved or resized, the change's DEF components and the base layers of its GDS
give the released base's checksums, and slack is the base's: the path into the register has 20 ns of
``clk_ahb``. Against run 28 on run 27's base, the router rerouted 10 nets in place of 20 and moved 6
neighbours in place of 16.

Sign-off of the change
======================

``make change-signoff`` ran the sign-off command with ``signoff/tonale_mss_change.toml`` on the change's DEF
and GDS, with the rebuilt base as the frozen start.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        48 of 48 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 397 s
   PASS  routing      6 of 6 items passed, 713 s
   PASS  lvs          10 of 10 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tonale_mss_change: run once with --record, and commit it
   SIGNOFF FAIL tonale_mss_change (not signed off): 30 passed; failed: record; not applicable: rebuilt,
   levels, faults

Lock, design, size, grid, bench, structure, antenna, macros, placement, crossings, coverage, parasitics,
corners, gate-level simulation, constrained, clocks, exceptions, SDC, mutants, power and IR drop passed as
well. The frozen check found the base layers, pins, pin order and outline of the base unchanged, and the
equivalence and RTL checks took the two inverters in series as the same function. Unlike run 28, whose
slack and slew failures were its base's own, every check of the layout passed. The one failure is the
record check: the trial ran without ``--record``, since it is not released, so no row of
``tonale_mss_change`` was written to the record and the command does not sign the trial off.
