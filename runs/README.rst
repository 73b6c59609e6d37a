==========================
Tonale-MSS layout runs
==========================

Each run that decided something has a record of its own in this folder. The
table below lists the layout runs. Runs 04 to 07 used the netlist of run 01. Slack is the worst setup slack at the
slow corner (ss_100C_1v60) and hold the worst hold slack at the fast corner
(ff_n40C_1v95), over both modes, on the wires of the last stage reached:
estimated with ideal clocks at placement, extracted after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01_first_placement <01_first_placement.rst>`_
     - five channels, 92,343 cells, commit 3639704
     - placement
     - +0.277 (single-layer wire estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,055,806 with scan
   * - `03_placement <03_placement.rst>`_
     - five channels, 94,792 cells, commit 981f875
     - placement
     - +0.155 (single-layer wire estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,094,490 with scan
   * - `04_route_gate <04_route_gate.rst>`_
     - five channels, 92,343 cells
     - global route (stopped by the timing gate)
     - -0.485
     - -13.5
     - +0.116
     - 0
     - not run
     - not measured
   * - `05_first_detailed_route <05_first_detailed_route.rst>`_
     - five channels, 92,343 cells
     - detailed route
     - -2.897
     - -347.6
     - +0.091
     - 0
     - 0
     - not measured
   * - `06_extraction_rules <06_extraction_rules.rst>`_
     - five channels, 92,343 cells
     - final, GDS, views
     - -2.189
     - -219.6
     - +0.030
     - 0
     - 0
     - 1,312,265
   * - `07_repair_trials <07_repair_trials.rst>`_
     - five channels, 92,343 cells
     - final, GDS, views
     - -1.023
     - -17.4
     - +0.068
     - 0
     - 0
     - 1,297,196
   * - `08_ci_layout <08_ci_layout.rst>`_
     - five channels, 94,792 cells, commit af3f22f
     - final (CI flow)
     - -0.809 (flow), -1.03 (sign-off)
     - -5.38 (flow)
     - +0.095
     - 0
     - 0
     - 1,305,553
   * - `09_ci_layout <09_ci_layout.rst>`_
     - five channels, 94,792 cells, commit 7052127
     - final (CI flow)
     - -0.289 (flow)
     - -0.289 (flow)
     - +0.089
     - 0
     - 0
     - 1,305,607
   * - `11_macro_channels <11_macro_channels.rst>`_
     - five channels, 96,726 cells, RTL freeze
     - route stage, stopped at global route
     - -0.910 (global route)
     - -17.9 (global route)
     - -0.230 (global route)
     - 7,498 after one repair round
     - not run
     - 1,326,792 (after the trees)
   * - `12_routed_repair <12_routed_repair.rst>`_
     - five channels, 96,726 cells, RTL freeze
     - final
     - -0.523 (flow), -0.302 (sign-off)
     - -6.26 (flow)
     - +0.095
     - 0
     - 0
     - 1,374,050
   * - `13_route_round <13_route_round.rst>`_
     - five channels, 96,726 cells, RTL freeze
     - route stage, stopped in the second repair round (GRT-0232)
     - -0.302 (global route, round 1)
     - -0.31 (global route, round 1)
     - +0.100 (global route)
     - overflow on 41% of the die after round 2
     - not run
     - not recorded
   * - `14_held_registers <14_held_registers.rst>`_
     - five channels, 96,726 cells, RTL freeze
     - route stage, stopped after the repair round
     - -3.320 (global route)
     - -241 (global route)
     - +0.036 (global route)
     - 12,156 after the repair round
     - not run
     - not recorded
   * - `15_whole_signoff <15_whole_signoff.rst>`_
     - five channels, 96,726 cells, RTL freeze, flow e6797d2
     - final, whole sign-off run
     - -0.650 (flow), -0.433 (sign-off)
     - -11.79 (flow)
     - +0.056
     - 0
     - 0
     - 1,328,210
   * - `16_clock_layers <16_clock_layers.rst>`_
     - five channels, 96,726 cells, RTL freeze, flow 5dedc30
     - final
     - +0.075 (flow)
     - 0 (flow)
     - +0.094
     - 0
     - 0
     - 1,327,218
   * - `17_closure <17_closure.rst>`_
     - five channels, 96,726 cells, RTL freeze, flow 68907e4
     - final
     - +0.085 (sign-off; +0.016 in the flow)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 1,332,452 without fill, decap and taps
   * - `18_release <18_release.rst>`_
     - five channels, 96,726 cells, RTL freeze, flow 68907e4, clean clone
     - final, whole sign-off: SIGNOFF PASS
     - +0.085 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (router and DRC deck)
     - 1,333,700 (sign-off's cell area)
   * - `19_clock_trees <19_clock_trees.rst>`_
     - the netlist of run 18, placement of release 1.0, seventeen trees
     - clock trees, five of them routed globally
     - +0.144 to +0.734 (tree stage)
     - 0
     - 97 to 365 hold buffers
     - not read
     - not run
     - not read
   * - `20_first_routed_tree <20_first_routed_tree.rst>`_
     - the same, tree P
     - final
     - +0.011 (flow)
     - 0
     - +0.099 (flow)
     - 0
     - 0 (router)
     - not read
   * - `21_release_candidate <21_release_candidate.rst>`_
     - the same, tree Q, flow 19f4fba
     - final, sign-off slack and electrical: PASS
     - +0.116 (sign-off), -0.014 (flow)
     - 0 (sign-off)
     - +0.068 (sign-off)
     - 0
     - 0 (router)
     - 1,300,091 (standard cells)
   * - `22_clock_pin_transition <22_clock_pin_transition.rst>`_
     - the same, clean clone of 505a192
     - whole sign-off: FAIL on the clock-pin transition at tt, stopped in DRC
     - +0.116 (sign-off and flow)
     - 0
     - +0.068
     - 0
     - 0 (router)
     - 1,300,091 (standard cells)
   * - `22_clock_pin_transition <22_clock_pin_transition.rst>`_ (run 23)
     - the same, flow 2daf6e3 from run 21's routes
     - final, sign-off slack, electrical and clocks: PASS
     - +0.115 (sign-off and flow)
     - 0
     - +0.046
     - 0
     - 0 (router)
     - 1,300,387 (standard cells)
   * - `24_release <24_release.rst>`_
     - the same, clean clone of d6efa3e
     - whole sign-off with the record: SIGNOFF PASS; release bars at fb01d45: SIGNOFF PASS
     - +0.115 (sign-off and flow)
     - 0
     - +0.046
     - 0
     - 0 (router)
     - 1,300,387 (standard cells)
   * - `25_spare_base <25_spare_base.rst>`_
     - the same, with spare cells; development layouts of commits 3866410 to 41c5b90
     - final stage, or global route where the gate stopped
     - +0.005 to +0.059 (flow); -1.637 to -0.259 at global route
     - 0 to -0.475
     - +0.097 to +0.099
     - 0
     - not run
     - about 1,318,000 (standard cells, spares included)
   * - `26_first_spare_signoff <26_first_spare_signoff.rst>`_
     - the same, clean clone of 41c5b90
     - whole sign-off: FAIL (electrical 13 pins, routing 17 mcon faults)
     - +0.204 (flow and sign-off)
     - 0
     - +0.046
     - 0
     - 17 (sign-off routing check), 0 (router)
     - 1,318,699 (standard cells, spares included)
   * - `27_release_attempt <27_release_attempt.rst>`_
     - the same, clean clone of cca9a8d
     - final stage; sign-off stopped at its start
     - -0.067 (flow)
     - -0.067
     - +0.060
     - 0
     - 0 (router)
     - about 1,319,000 (standard cells, spares included)
   * - `28_trial_change <28_trial_change.rst>`_
     - run 27's base with the trial edit
     - whole sign-off of the change's configuration: FAIL on the base's slack and slew, and the record (not written); frozen, equivalence, routing, DRC and LVS passed
     - -0.067 (sign-off)
     - -0.067
     - +0.060
     - 0
     - 0 (router and sign-off)
     - no cell changed
   * - `29_routed_slew <29_routed_slew.rst>`_
     - the same, clean clone of aa5c65d; routed repair variants from the routed database of 09dac65
     - final stage (aa5c65d), sign-off stopped at its start; eco stage (variants)
     - +0.301 (flow, aa5c65d); -0.141 (eco stage, variant J, output ports)
     - 0 (aa5c65d); -0.564 (J)
     - +0.040
     - 0
     - 0 (router)
     - about 1,320,000 (standard cells, spares included)
   * - `30_release_attempt <30_release_attempt.rst>`_
     - the same, clean clone of 3c6893b
     - whole sign-off: OPEN (slack -0.001 ns, electrical 2 pins, both pending); clock check missed clk_smp skew 0.305 ns
     - -0.001 (sign-off)
     - -0.001
     - +0.040
     - 0
     - 0 (router and sign-off)
     - 1,318,195 (standard cells, spares included)
   * - `31_averager_and_slew <31_averager_and_slew.rst>`_
     - the same; placement trials from the floorplan of efd3ccf, routed-repair trials from its routed database
     - final stage of each trial; global route for trials A and B (overflow)
     - +0.124 (trial I, final stage); -0.029 to +0.405 (the others)
     - 0 (I)
     - +0.039 (I)
     - 0 (I); overflow in A and B
     - 0 (router)
     - about 1,320,000 (standard cells, spares included)
   * - `33_release_record <33_release_record.rst>`_ (with run 32)
     - the same, clean clones of 0cf3667 (run 32) and 56ff6c2 (run 33)
     - run 32: sign-off stopped once slack and electrical found nothing under their pending rows; run 33: whole sign-off, SIGNOFF PASS with the record, own checks status 0
     - +0.124 (sign-off)
     - 0
     - +0.039
     - 0
     - 0 (router and sign-off)
     - 1,318,607 (standard cells, spares included)
   * - `34_release <34_release.rst>`_
     - the same, clean clone of d22eeba (release 1.2)
     - whole sign-off with --release: SIGNOFF PASS, record compared; own checks status 0
     - +0.124 (sign-off)
     - 0
     - +0.039
     - 0
     - 0 (router and sign-off)
     - 1,318,607 (standard cells, spares included)
   * - `35_trial_change <35_trial_change.rst>`_
     - run 33's build of the released base, with a metal-only edit of three connections
     - change stage and its whole sign-off: 30 passed, record not written (trial)
     - +0.124 (sign-off)
     - 0
     - +0.039
     - 0
     - 0 (router and sign-off)
     - unchanged (no cell added, removed, moved or resized)
   * - `36_port_repairs <36_port_repairs.rst>`_
     - RTL with the six port-fault repairs, 97,018 cells, clean clone of 3e05af8
     - whole sign-off with --record: SIGNOFF FAIL (crossings on its configuration, electrical on 235 slew pins at ss); own checks status 1 on the same slew
     - +0.283 (sign-off)
     - 0
     - +0.048
     - 0
     - 0 (router and sign-off)
     - 1,319,618 (standard cells, spares included)
   * - `37_slew_closure <37_slew_closure.rst>`_ (runs 37 to 40)
     - the same RTL; run 37 a clean rebuild of d81bcb7, runs 38 to 40 one flow change each (scan stitching, tree stage, routed repair) from the stage that it changes
     - final stage; run 40 also ``signoff run --only slack,electrical`` (passed but for the pending slew row)
     - +0.283 (37), +0.179 (38), +0.088 (39), +0.092 (40), final stage
     - 0
     - +0.048 (37), +0.085 (38), +0.093 (39, 40)
     - 0
     - 0 (router); slew pins 214, 12, 2, 0
     - 1,342,010 (run 40, standard cells, spares included)
   * - `37_slew_closure <37_slew_closure.rst>`_ (run 41)
     - the same RTL, clean clone of 6bfa16c
     - whole sign-off with --record: SIGNOFF PASS, 29 passed, record written; own checks status 1 on the slow timing model's ``clk_vec`` insertion
     - +0.092 (sign-off)
     - 0
     - +0.093
     - 0
     - 0 (router and sign-off)
     - 1,342,010 (standard cells, spares included)
   * - `42_reset_crossings <42_reset_crossings.rst>`_ (runs 42 to 45)
     - the RTL with the repairs of PR-01 to PR-04, 99,551 cells; run 42 a clean clone of ea45055 (run 41's flow), run 43 of 25471c3, runs 44 and 45 the builder transition at 0.20 and 0.22 ns from run 43's tree stage
     - final stage, and ``signoff run --only power`` on runs 42 to 44 (219.03, 221.02 and 216.18 mW)
     - +0.128 (42), +0.203 (43), +0.183 (44), +0.175 (45), final stage
     - 0
     - +0.045 (42), +0.091 (43), +0.099 (44), +0.088 (45)
     - 0
     - 0 (router); clock pins over at tt 2, 0, 0, 0
     - not read
   * - `42_reset_crossings <42_reset_crossings.rst>`_ (runs 46 and 47)
     - the same RTL, clean clone of a888412; run 47 the sign-off command alone on run 46's layout after 9cbea88 (bench and pending list only)
     - run 46 whole sign-off with --record: 28 passed, gatesim failed on the bench's monitor; own checks status 1 on utilization (now pending). Run 47: SIGNOFF PASS, 29 passed, record written
     - +0.184 (sign-off)
     - 0
     - +0.099
     - 0
     - 0 (router and sign-off)
     - 1,365,234 (standard cells, spares included)
   * - `48_final_utilization <48_final_utilization.rst>`_ (runs 48 to 52)
     - the coincidence unit trimmed, 98,497 cells (run 48); run 49 with the averager's answer word register
       taken out, run 50 also synthesized for 7.0 ns, run 51 for 7.0 ns with the averager's sums at 6.0 ns,
       run 52 run 48 with the DAC output nets weighted
     - final stage (48, 51), route gate (50: -0.719 ns), placement (49, 52)
     - +0.495 (48, final stage), +0.037 (51, routed repair stage)
     - 0
     - +0.061 (48), +0.060 (51)
     - 0
     - 0 (router); slew pins 190 (48), 165 (51)
     - 1,335,470 (48); final fill 0.676 (48) and 0.671 (51), placed fill 0.654, 0.660, 0.649, 0.650, 0.665
   * - `48_final_utilization <48_final_utilization.rst>`_ (run 53)
     - the same RTL as run 48, clean clone of d524358
     - whole sign-off with --record: SIGNOFF FAIL, 27 passed, bench (a FIGURE line, mended in 8e765be) and
       electrical (209 slew pins, 1 capacitance pin, 2 ports without a buffer) failed; own checks status 1
       (route, clocks, views)
     - +0.495 (sign-off)
     - 0
     - +0.061
     - 0
     - 0 (router and sign-off)
     - 1,335,470 (standard cells, spares included)

Placement slack in runs 01 and 03 was estimated from one routing layer's wire
values, which run 06 found to give about half the capacitance of the kit's
worst-case extraction rules; the flow has used those rules since.

Run `10_first_signoff <10_first_signoff.rst>`_ is the first whole sign-off run,
on the layout of run 09. The second, on run 15, is in that run's record and is
the first with a DRC result. Run 16 went through the slack, electrical, clock,
antenna and placement checks only, and run 17 through the slack, electrical, clock
and antenna checks. The release run rebuilt run 17 from a clean clone and ran the
whole sign-off on it.

RTL freeze
==========

The RTL was frozen at commit 6f70710. Its synthesis gives the figures below, and the outline that they
give at 56% utilization and 3:2 (design plan, section 6.1) is fixed in the floorplan and held by a goal on
``die_area_um2`` in the specification's limits (4,917,000 to 4,917,600 um2). Later RTL changes need a
reason from a report, a review or a failing test. The repairs of the six port faults (Design Review Record,
section 3) are such changes. With them synthesis gives 97,018 cells (19,597 registers, 1,007,681 um2 of
standard cells, run 36). The outline stays fixed, and the floorplan check of run 36 read 0.668 of the core
less the macros after placement, within its bounds of 0.555 to 0.680. The repairs of PR-01 to PR-04 (Design Review Record,
section 4) are such changes too. With them synthesis gives 99,551 cells (19,877 registers), and the floorplan
check read 0.663 after placement (CI on commit 147ec12, whose placement is run 46's) and 0.691 on the final
layout of run 46, over the flow's ceiling of 0.680. The coincidence unit trimmed in commit 37a8730 gives
98,497 cells (1,004,387 um2, run 48), and the floorplan check read 0.654 after placement and 0.676 on the
final layout of runs 48 and 53.

================================ ================================
Figure                           Value
================================ ================================
synthesized cells                96,726 (96,716 standard cells and 10 SRAMs)
registers                        19,265
standard-cell area               985,206 um2 (1,106,066 um2 with scan flops)
core                             2694.22 x 1789.76 um
die                              2714.46 x 1811.52 um, 4,917,299 um2
================================ ================================

Two records are not layout runs: `00_trial_synthesis <00_trial_synthesis.rst>`_
(cell counts that set the channel count) and `02_source_lead
<02_source_lead.rst>`_ (the source path's minimum lead, from the testbench).
