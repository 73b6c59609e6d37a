==================================================
Run 28: trial of the metal-only change stage
==================================================

The change stage ran once in a scratch folder (``build/trial``) of the clean clone of run 27, on the base
that ``make`` had rebuilt there from commit cca9a8d. No base of release 1.2 was released, so the record that
the stage compares against, ``tools/released_base.txt``, was written by ``make base-record`` from that same
build, and the match below shows the comparison working rather than a release. The trial is not released,
and no configuration in the repository names its edit. The edit put two spare inverters in series into the
D input of a configuration register of channel 4, 250 um from group 70:

.. code-block:: text

   connect spare_g070_inv_0/A  net3262
   connect spare_g070_inv_1/A  spare_g070_inv_0/Y
   move    g_channel\[4\].u_channel.u_bus.u_config.config_ratio\[29\]$_DFFE_PN0P_/D  spare_g070_inv_1/Y

The commands were ``make base-record``, then ``make change change-gds CHANGE_EDIT=<edit>
CHANGE_DIR=build/trial`` and ``make change-signoff CHANGE_DIR=build/trial``.

Change stage
============

.. code-block:: text

   change: the base matches the released base (tools/released_base.txt)
   change edits                            3
   change nets_edited                      4
   change nets_rerouted                    20
   change nets_moved_by_router             16
   change global_route_s                   5
   change detailed_route_s                 3
   change components_changed               0
   change router_violations                0
   change antenna_violations               0
   change setup/func/ss_100C_1v60          -0.067
   change hold/func/ff_n40C_1v95           0.060
   change: the change matches the released base (tools/released_base.txt)

The four edited nets are the tapped net (now 401.6 um with its three pins), the net between the inverters
(2.5 um), the new net from the second inverter to the register (258.7 um) and the group's low tie net, which
the two inverter inputs left. The router moved 16 neighbouring nets to make room, in metal only. No cell was
added, removed, moved or resized, the change's DEF components and GDS base layers give the base's checksums,
and slack is the base's: the trial's path into the register has 20 ns of ``clk_ahb``. The stage took about
six minutes, most of it in extraction and the slack runs. The refusals (a cell added, a cell resized, a spare
that does not exist, a record with one digit changed) are seen in ``make change-selftest``, a CI step.

Sign-off of the change
======================

``make change-signoff`` ran the sign-off command with ``signoff/tonale_mss_change.toml`` on the change's
DEF and GDS, with the rebuilt base as the frozen start:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew66126/A 0.671 ns (at most 0.5), ...
   FAIL  slack        47 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.067151 ns (at least 0), g_channel[1].u_channel.u_capture.u_averager.
              write_sum[29]$_DFF_P_/Q to g_channel[1].u_channel.u_capture.u_averager.write_sum[31]$_DFF_P_/D;
              1 of 47597 endpoints miss
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed   (no cell added, removed, resized or moved; nets_rerouted 19)
   ERROR record       runs/signoff.csv has no row for tonale_mss_change: run once with --record
   SIGNOFF FAIL tonale_mss_change (not signed off): 28 passed; failed: slack, electrical, record

Lock, design, size, bench, grid, structure, coverage, macros, placement, crossings, parasitics, corners,
mutants, gate-level simulation, power, exceptions, clocks, constrained, SDC and IR drop passed as well. The
frozen check found the base layers, pins, pin order and outline of the base unchanged; the equivalence and
RTL checks took the two inverters in series as the same function. The two failures are the base's own
(run 27): the same 16 pins and the same endpoint, none of them on a net of the edit. The routing check
passed with the spare ``xor2_2`` tied as since commit 3b352be, where run 26 had 17 faults, and so did the
DRC deck (4,158 s). The record check failed because the trial ran without ``--record``: the trial is not
released, and no row of ``tonale_mss_change`` was written. The sign-off counted 19 nets rerouted, the stage
20 (it also lists the group's tie net, whose only change is a pin fewer).

