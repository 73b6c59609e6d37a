===========================================================
Run 26: the first whole sign-off of a base with spare cells
===========================================================

``make signoff`` with ``--record`` ran in a clean clone of commit 41c5b90 (capture units kept together with
their SRAMs, split clock gates, the spare flops' own leaves, the tree nets sized at ss) with an empty
``build/``. The layout reached the final stage with setup +0.204 ns at ss and hold +0.046 ns at ff (the
flow's slack rows from OpenROAD), no clock pin over 150 ps at tt, the worst pin of a spare flop's leaf at
0.0675 ns at tt, and 13 pins over the slew limit. The sign-off command gave SIGNOFF FAIL with 26 checks
passed and three failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 13 pins over; worst clk_vec_tap_3_north_gates_copy/A 0.6025 ns (at most 0.5),
              clk_vec_tap_3_south/A 0.5933 ns (at most 0.5)
   FAIL  routing      5 of 6 items passed
         fail rules/Cut_Spacing/mcon: 17 in .../routing/violations.txt: spare_g041_lo at 408.710 907.120 um,
              spare_g045_lo at 1042.590 907.120 um, spare_g049_lo at 1676.470 907.120 um and 14 more
   FAIL  drc          3 of 4 items passed
         fail rule/ct.2: 17 of 'ct.2 : min. mcon spacing : 0.19um' at (1635.99, 1543.60) in tonale_mss,
              (1091.81, 1369.52) in tonale_mss, (547.17, 1543.60) in tonale_mss and 14 more

Lock, design, size, structure, grid, bench, antenna, macros, coverage, crossings, placement, equivalence,
parasitics, slack, corners, RTL, gate-level simulation, mutants, exceptions, constrained, clocks, SDC,
power, IR drop, LVS and the goals passed. The structure, equivalence and RTL checks took the spare cells
without an entry. The sign-off's figures: setup +0.204 ns, hold +0.046 ns, power 219.72 mW at the bench
workload (clock network 53.64 mW; release 1.1: 213.26 and 47.74 mW), IR drop 0.87%, 128,953 placed cells
of 1,318,698 um2. No record was committed from this run.

Electrical
==========

The routed repair's tree-net round had found the net of ``clk_vec_tap_3_north_gates`` (a ``clkbuf_16``) at
0.570 ns at ss and copied the driver, placing the copy halfway towards its far loads. The copy's input and
its wire then loaded the net of the east centre buffer, which read 0.57 to 0.60 ns at all twelve tap
inputs. Rerun on this routed database with the round repeated (build ``d6``), the copies cascaded up to the
trunk (0.56 ns) and the skew of ``clk_vec`` reached 1.02 ns. Commit cca9a8d places a copy beside its
driver, where it adds one input and no wire to the net above.

Routing
=======

The routing check's 17 faults and the DRC deck's 17 ``ct.2`` faults are the same places. All lie in the
spare ``xor2_2`` of a group, 1.15 um into the cell: its B pin is a ``met1`` bar
over the ``li1`` of A, both pins were on the group's low tie net, and the router put the contact of A beside
the cell's own contact of B, as it may on one net. Commit 3b352be ties B high. The change touches only
nets between fixed spare cells, but the layout that followed was not the same: it stopped at the route
gate on a clock gate's enable at -0.195 ns, behind an inverter at 0.97 ns of slew that the routed repair
mends. The gate moved to -0.30 ns (commit e90c0af), after the repair had recovered 0.21 to 0.41 ns of
global-route setup on the layouts of runs 25 and 26.

Figures of the layout
=====================

================================ ============== ============== ============== ==============
Figure, final stage              ``clk_vec``    ``clk_smp``    ``clk_ahb``    run 24
================================ ============== ============== ============== ==============
mean insertion, ss               3.498 ns       3.225 ns       3.249 ns       3.538, 3.544, 3.499
skew, ss                         0.801 ns       0.555 ns       0.273 ns       0.505, 0.178, 0.446
mean insertion, ff               1.300 ns       1.198 ns       1.189 ns       1.314, 1.310, 1.283
skew, ff                         0.319 ns       0.253 ns       0.119 ns       0.178, 0.106, 0.155
================================ ============== ============== ============== ==============

The worst path of release 1.1, channel 0's capture FIFO read pointer to its word register (+0.115 ns),
read +2.523 ns at ss on this layout, and the worst such path of any channel +2.52 to +3.54 ns (OpenSTA on
the final netlist and parasitics with the hand-off constraints of release 1.1). ``rd_binary[0]`` and
``word_sample[1]`` of channel 0 stand 828 um apart (1,128 um on release 1.1), with the read mux beside the
word register.

The spare report passed on the final layout: 95 groups and 571 lattice buffers, 23,787 um2, 1.80% of the
placed cells' 1,318,699 um2, 148.7 um to the farthest complete group and 49.1 um to the farthest lattice
buffer.

The metal-only change stage ran once on this base as a dry run in a scratch folder of the clone, with the
edit of the trial (two spare inverters of group 25 put into the D input of a configuration register, 250
um from the group): 7 nets rerouted (the tapped net, the two new nets and the group's low tie net edited,
three neighbours moved by the router), no router or antenna
violation, no cell changed, slack as the base's, and the change's DEF components and GDS base layers equal
to the base's checksum. Its sign-off was not run; the trial of run 28 is the one on the released base.
