================================
Tonale-MSS Integration Notes
================================

Tonale-MSS is the mixed-signal digitizer and source synchronizer of the tester ASIC. It is one hardened
block, ``tonale_mss``, on sky130hd with the product's restricted cell list, 2714.46 x 1811.52 um, with five
channels and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The vector bus enters on the west edge,
the converter interface on the east edge, the AHB-Lite subordinate on the north edge and the scan ports on
the south edge. What the ports do is given in the Tonale-MSS Interface Specification, and the block's own
floorplan, clocking and budgets in the Tonale-MSS Design Plan. These notes give what the chip must provide
and respect around the block. They describe release 1.1, whose clock distribution is new (Design Plan,
section 2.4) on the RTL and floorplan of release 1.0. Figures come from run 24, the release run of 1.1:
``make signoff`` in a clean clone with an empty ``build/``. Where a section changed, it ends with what
changed for the chip from release 1.0, whose figures came from runs 17 and 18.

1. Ports
========

1.1 Port list
-------------

The table below lists every port with its clock, its edge and pin layer, and the budget that the
specification gives outside the block. A budget is the input or output delay, from the mean arrival of the
port's clock at the block's registers (section 2.2), that the block closes against at ss_100C_1v60.

=================== ====== ====== ========= ====== ====== ================================================
Port                Width  Dir    Clock     Edge   Layer  Budget outside the block
=================== ====== ====== ========= ====== ====== ================================================
clk_vec             1      in     (clock)   west   met3   none
rst_vec_n           1      in     async     west   met3   none, asserted and released at any time
vec_valid           1      in     clk_vec   west   met3   5.9 ns
vec_event           80     in     clk_vec   west   met3   5.9 ns
vec_busy            5      out    clk_vec   west   met3   5.9 ns
vec_done            5      out    clk_vec   west   met3   5.9 ns
clk_smp             1      in     (clock)   east   met3   none
rst_smp_n           1      in     async     east   met3   none, asserted and released at any time
cnv_adc_data        80     in     clk_smp   east   met3   4.0 ns
cnv_adc_valid       5      in     clk_smp   east   met3   4.0 ns
cnv_dac_data        80     out    clk_smp   east   met3   4.0 ns
cnv_dac_valid       5      out    clk_smp   east   met3   4.0 ns
clk_ahb             1      in     (clock)   north  met2   none
rst_ahb_n           1      in     clk_ahb   north  met2   10 ns, released synchronously (section 3)
ahb_hsel            1      in     clk_ahb   north  met2   10 ns
ahb_haddr           16     in     clk_ahb   north  met2   10 ns
ahb_htrans          2      in     clk_ahb   north  met2   10 ns
ahb_hwrite          1      in     clk_ahb   north  met2   10 ns
ahb_hsize           3      in     clk_ahb   north  met2   10 ns
ahb_hburst          3      in     clk_ahb   north  met2   10 ns (ignored by the block)
ahb_hprot           4      in     clk_ahb   north  met2   10 ns (ignored by the block)
ahb_hmastlock       1      in     clk_ahb   north  met2   10 ns (ignored by the block)
ahb_hwdata          32     in     clk_ahb   north  met2   10 ns
ahb_hready          1      in     clk_ahb   north  met2   10 ns
ahb_hrdata          32     out    clk_ahb   north  met2   10 ns
ahb_hreadyout       1      out    clk_ahb   north  met2   10 ns
ahb_hresp           1      out    clk_ahb   north  met2   10 ns
scan_mode           1      in     static    south  met2   held high in test, low otherwise
scan_en             1      in     static    south  met2   held in each mode, 10 ns in shift
scan_in             16     in     tester    south  met2   10 ns in shift
scan_out            16     out    tester    south  met2   10 ns before the next strobe in shift
=================== ====== ====== ========= ====== ====== ================================================

Every input was closed with a ``sky130_fd_sc_hd__buf_4`` driving it and every output with a 10 fF load. A
chip driver weaker than that, or a larger load, eats into the budgets above. Pin positions are those of the
pin order file in ``constraints/``. The as-placed file of the hand-off is the one that the chip should read,
and the view check of section 7 compares the two.

1.2 Budgets inside the block
----------------------------

The budgets leave the block the times below at ss_100C_1v60, with the specification's setup uncertainty of
0.27 ns.

============== =========================
Interface      Inside the block
============== =========================
vector bus     9.09 - 5.9 - 0.27 ns
converter      10.0 - 4.0 - 0.27 ns
AHB-Lite       20.0 - 10.0 - 0.27 ns
============== =========================

The worst port slacks of the flat block under the hand-off constraints (section 7.1), in functional mode,
are given below (run 24, ``make port-slack``). Every one is positive at both corners. The shift mode's
figures are larger, except the hold figures, which are the same ports' as in functional mode.

=============== ================================== ==================================
Port, bound     ss_100C_1v60                       ff_n40C_1v95
=============== ================================== ==================================
input, setup    +0.714 ns (``vec_event[32]``)      +2.159 ns (``vec_event[32]``)
input, hold     +0.584 ns (``cnv_adc_data[44]``)   +0.156 ns (``cnv_adc_data[38]``)
output, setup   +0.038 ns (``cnv_dac_data[24]``)   +2.175 ns (``vec_busy[2]``)
output, hold    +0.707 ns (``cnv_dac_valid[4]``)   +0.189 ns (``cnv_dac_valid[4]``)
=============== ================================== ==================================

Change from release 1.0: the hand-off constraints now count every port delay from the mean clock arrival
(section 7.1). Release 1.0's counted outputs from the early arrival and gave ``ahb_hrdata`` -0.222 ns at ss;
on the layout of run 21 that rule gave ``cnv_dac_data[24]`` -0.157 ns, the 0.169 ns difference being half
the early-to-late spread of ``clk_smp`` at the reference register.

2. Clocks
=========

2.1 Clock trees
---------------

The three clocks are mutually asynchronous in functional mode. Each enters on the edge of its interface and
is buffered inside the block in two trunk stages to the die centre and from there to the regions, with no
buffer shared between the clocks (Design Plan, section 2.4). The chip delivers each clock to the pin only.
The insertion delays and skews at the block's rising-edge registers are given below, as the project's clock
check reads them on the routed layout (run 24, with the ``buf_4`` driver on each clock pin).

======== ============ ================= ============ ================= ============
Clock    Period       Mean insertion,   Skew, ss     Mean insertion,   Skew, ff
                                ss                      ff
======== ============ ================= ============ ================= ============
clk_vec  9.09 ns      3.538 ns          0.505 ns     1.314 ns          0.178 ns
clk_smp  10.0 ns      3.544 ns          0.178 ns     1.310 ns          0.106 ns
clk_ahb  20.0 ns      3.499 ns          0.446 ns     1.283 ns          0.155 ns
======== ============ ================= ============ ================= ============

The design plan holds each tree to 0.30 ns of skew at ss and 0.15 ns at ff. On run 24, ``clk_vec`` and
``clk_ahb`` miss both (by 0.205 and 0.028 ns, and by 0.146 and 0.005 ns); these are listed as open in the
project. The latest ``clk_ahb`` registers are those of nine configuration clock gates, which the routed
repair buffers so that their clock pins meet the specification's 150 ps transition at tt. The mean
insertions of ``clk_smp`` and ``clk_ahb`` lie 0.006 and 0.039 ns from that of ``clk_vec`` at ss, within the
plan's 0.15 ns. Every register clock pin has at most 150 ps of transition at tt (sign-off clock check of
run 24).

Change from release 1.0: the mean insertion fell from 6.22 to 6.33 ns to 3.50 to 3.55 ns at ss, and from
2.24 to 2.26 ns to 1.28 to 1.31 ns at ff; the skews of ``clk_vec`` and ``clk_ahb`` grew (release 1.0:
0.350 and 0.222 ns at ss, 0.110 and 0.108 ns at ff).

2.2 What the chip must do
-------------------------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock
pin. The sequencer's launch and capture registers for the vector bus must therefore be clocked so that the
chip's ``clk_vec`` reaches them at the same time as it reaches the block's registers on average, which means
that the chip's tree must treat the block's ``clk_vec`` pin as a sink with the insertion of the table above
(3.538 ns at ss, 1.314 ns at ff). The same holds for ``clk_smp`` towards the converter interface cells and for
``clk_ahb`` towards the fabric. An error in that balance comes off the 5.9 ns, 4.0 ns or 10 ns outside the
block one for one. The timing models carry the same insertion (section 7.2).

Change from release 1.0: a chip tree balanced to release 1.0 must be balanced again. It must now deliver
each clock pin about 2.75 ns later relative to its own registers at ss than for release 1.0 (6.291 to
3.538 ns for ``clk_vec``) and about 0.94 ns later at ff (2.258 to 1.314 ns), and the difference between the
corners that the chip's tree has to absorb falls from 4.03 to 2.22 ns.

In scan shift the tester drives all three clock pins from one 25 MHz clock, and scan chains cross between
the domains. The block's trees are balanced to each other for this (section 2.1), and every crossing of the
chains has a lockup flop (section 5). The shift hold check with one clock pin lagging the others by 0.5 ns
passes on all seven crossings, with a worst hold slack of 19.569 ns (run 24), since each lockup flop
gives the crossing half a shift period. The chip must deliver the shift clock to the three pins within
0.5 ns of each other, the skew that has been checked for shift.

The scan flops' hold checks carry no scan-enable condition, so the shift mode also times the 3,359
register-to-register paths that cross between the domains outside the chains. They hold with +0.046 ns at
ff_n40C_1v95 when the three pins are together, the worst into synchronizer first stages, and with one pin
0.5 ns late 1,571 of them miss, by up to 0.454 ns (``make crossing-hold`` on the final layout of run 23,
which run 24 rebuilt bit for bit). While ``scan_en`` is high
the scan flops do not take these paths, but a capture cycle that pulses more than one domain on one tester
edge does. For such capture cycles the chip must deliver the three pins within 0.046 ns of each other at
ff, or the test program must capture one domain at a time, or mask the captures of every crossing endpoint.
This applied to release 1.0 as well, whose notes gave 0.5 ns without it.

3. Resets
=========

All resets are active low and act asynchronously. ``rst_vec_n`` and ``rst_smp_n`` can be asserted and
released at any time, since each is released through a two-stage synchronizer in its domain, and the block
brings each to its synchronizers within 4.5 ns. ``rst_ahb_n`` must be released synchronously to
``clk_ahb``, from a fabric register, within the 10 ns AHB-Lite input budget, because the block times it for
recovery and removal and takes the first transfer in the first cycle after the release. The table below
gives what a reset of one domain alone does, as the interface specification defines it.

=========== =============================================================================================
Reset alone Effect seen at the ports
=========== =============================================================================================
rst_vec_n   The queue empties and captures and bursts stop. ``vec_busy`` is high from the assertion until
            every channel is out of reset with its configuration loaded. Pending and later status or buffer
            accesses get ERROR until the fabric domain sees the release. Configuration registers stay
            accessible and the buffers keep their contents.
rst_smp_n   The sample index restarts at 0, ADC samples are dropped and the DAC outputs the idle code with
            ``cnv_dac_valid`` low until the FIFO halves leave reset. Queued triggers are dropped and counted,
            and triggers are dropped until the next accepted ALIGN.
rst_ahb_n   The configuration returns to its reset values, which the channels then take. While the reset
            is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero, and no transfer
            is accepted.
=========== =============================================================================================

In scan mode (``scan_mode`` high) each reset pin reaches its registers directly, around its synchronizer.

4. Power
========

4.1 Supplies
------------

The block has one supply, ``VPWR``, and one ground, ``VGND``, which also serve the SRAMs. Its grid has met1
rails, met4 straps and met5 straps 5 um wide at a 100 um pitch, with narrower met5 straps on the SRAM rings.
The supply pins are the ends of the met5 straps on the west and east die edges, 1.6 um deep, about 44 pin
shapes a net on each of the two edges. The chip's core ring or grid joins them there, on met5, from both
sides.

4.2 IR drop and power
---------------------

The table below gives the block's own static IR drop from the sign-off's IR check on run 24, at the typical
corner, with ideal supplies at every met5 pin shape, against the specification's 2% per rail.

====== ================== ==================== ============
Rail   Drop               Limit                Run
====== ================== ==================== ============
VPWR   0.83% (15.0 mV)    2%                   24
VGND   0.82% (14.7 mV)    2%                   24
====== ================== ==================== ============

In a hierarchy the limit is shared between the levels, since their drops add. The chip's grid, from its
supply to the block's pins, must stay within the remainder, 1.17% a rail with run 24's figures, at the worst
of the pins.

The block draws an estimated 213 mW at the workload of the testbench (run 24, tt_025C_1v80, all three
clocks at their nominal rates, activity from a run without cell delays, so glitch power is left out), of
which 47.74 mW is in the clock network. The figure is an estimate, because the SRAMs have a typical-only
Liberty, whose power the sign-off takes with 4 mW a macro added, and the IR drop rests on the same figures.

Change from release 1.0: 220.04 mW with 53.70 mW in the clock network, and 0.86% and 0.84% of drop.

5. Scan
=======

The block has full scan in 16 chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Shift
runs at 25 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` is static during test and routes each
reset pin around its synchronizer. ``scan_en`` also opens every clock gate. Chains cross between clock domains
through lockup flops (``sky130_fd_sc_hd__dfrtn_1``, falling-edge flops), seven in all. The chains hold
19,265 scan flops and the seven lockup flops. Their lengths are given below (run 24, lockup flops included;
release 1.1 keeps the placement and the chains of release 1.0).

============ ================ ================
Chains       Flops            Lockup flops
============ ================ ================
0, 2, 3      1205 each        1 each
1, 4         1206 each        2 each
5 to 14      1204 each        none
15           1205             none
============ ================ ================

The tester changes every input up to 10 ns after a shift clock edge and strobes every output 10 ns before the
next edge, and the shift constraints of the hand-off hold the block to that.

``scan_en`` is held constant in both modes, so neither mode times it, but the tester must let it settle after
the last shift edge before the capture edge. From the south pin it reaches the 19,265 scan flops and the 162
clock gates through 8 to 19 levels of buffers. At ss_100C_1v60 its worst arrival is 8.541 ns after the pin
changes, 21.4% of the 40 ns shift period, and every scan-enable pin settles at least 20.342 ns before its
bound, the capture edge less the flop's setup and the 0.27 ns uncertainty for a change 10 ns after the shift
edge (run 24 layout, own scan-enable check; release 1.0: 9.429 ns and 19.129 ns). The tester may therefore change ``scan_en`` up to about 29 ns
after a shift edge reaches the registers and still capture on the next one.

6. Layout at the top
====================

The abstract closes met1 to met4 over the whole outline except an opening of one track pitch around each
signal pin, and met5 over the whole outline except at the supply pins, since the block's grid occupies met5.
No chip wire may cross the block on any of these layers. Every signal pin lies on the die edge, at least
30 um from a corner, on met3 on the west and east edges and met2 on the north and south edges, and the chip
reaches it from outside the outline on the pin's own layer. The SRAMs lie inside the block with their own
5 um halo, so the chip has no keep-out of its own inside the outline. Outside the outline the chip must leave
room for the wires into the pins, which the table below counts by edge (run 24, as in release 1.0).

====== ====== ======================================================
Edge   Layer  Signal pins
====== ====== ======================================================
west   met3   93 (vector bus, ``clk_vec``, ``rst_vec_n``)
east   met3   172 (converter interface, ``clk_smp``, ``rst_smp_n``)
north  met2   100 (AHB-Lite, ``clk_ahb``, ``rst_ahb_n``)
south  met2   34 (test)
====== ====== ======================================================

7. Views
========

7.1 Hand-off files
------------------

``make views`` writes every view from the final layout into the views folder. None of them is committed.

====================================== ===================================================================
File                                   Content
====================================== ===================================================================
tonale_mss.gds                         merged layout, SRAMs as the kit's cells
tonale_mss.v, tonale_mss_power.v       final netlist, without and with supply pins
tonale_mss.lef                         abstract
tonale_mss_ss_100C_1v60.spef           parasitics at the slow extraction corner
tonale_mss_ff_n40C_1v95.spef           parasitics at the fast extraction corner
tonale_mss_ss_100C_1v60.lib            timing model at ss_100C_1v60
tonale_mss_ff_n40C_1v95.lib            timing model at ff_n40C_1v95
tonale_mss_MODE_CORNER.sdc             constraints of func and shift at each corner, port delays as numbers
tonale_mss_pins.txt                    pin order as placed
====================================== ===================================================================

The hand-off constraints need no script of the sign-off's installation. Each file is written at one corner
in one mode from the routed layout and its parasitics, and its port delays hold the clock insertion as a
number, which a comment at its head gives: the mean arrival from which the specification counts every
budget, midway between the early and the late arrival at the register nearest the mean of the tree. That
register only stands for the chip's clock, which the chip balances to the mean and derates in its own tree,
so the block's 5% derate stays off it. The sign-off takes that register's late arrival for a ``-max`` bound
and its early arrival for a ``-min`` bound, so under the hand-off constraints an output's setup reads half
the early-to-late spread worse than in the sign-off (0.169 ns at ``cnv_dac_data[24]`` at ss) and an input's
hold as much better. The insertions of run 24 are listed below.

======== ============================ ============================
Clock    ss_100C_1v60, early / late   ff_n40C_1v95, early / late
======== ============================ ============================
clk_vec  3.201 / 3.538 ns             1.189 / 1.314 ns
clk_smp  3.207 / 3.545 ns             1.185 / 1.310 ns
clk_ahb  3.166 / 3.499 ns             1.161 / 1.283 ns
======== ============================ ============================

Change from release 1.0: the constraints of 1.0 took the late insertion for inputs' ``-max`` and outputs'
``-min`` and the early one for the other bounds (5.63 to 6.33 ns at ss).

The timing models are written one corner a session, from constraints without driving cells. They hold the
block's 5% OCV derates in their setup and hold arcs, but not in their clock-to-output arcs and clock tree
paths, which the chip's own derates must scale as those of any cell. Each model's ports take the chip's
actual drive.

The model writer's earliest and latest clock tree paths span every clocked pin, the clock gates included,
which the 1.1 trees clock up to 0.7 ns before their registers on purpose. Written as they came, the
``clk_vec`` model of run 21 carried an insertion 0.239 ns below its registers' mean at ss. The views script
therefore moves the earliest and latest clock tree path of each clock onto its earliest and latest
rising-edge register arrival (0.586 ns for the earliest path of ``clk_vec`` at ss, 0.219 ns at ff, and at
most 0.006 ns elsewhere on run 24), so that a chip tree that balances the pin to the model's insertion
balances it to the registers. This is new in release 1.1.

The model writer places every clock-to-output table of a clocked output off the timer's own arrival by an
amount that is the same at every point of the table and grows with the clock insertion ahead of the
launching register. At ss the late tables lie 2 to 14 ps above and the early ones up to 1 ps below. A bare
chain of clock buffers shows the same behaviour (0 ps behind one buffer, 2.1 ps behind ten and 7.4 ps behind
forty), so the layout is not the cause. The views script therefore moves each such table onto the timer's
arrival at its first point (zero clock transition, no load beyond the pin) and stops unless the moved table
also meets the timer's arrival at its far corner within 2 ps. The 64 tables of ``scan_out`` are left as
written, because only a path exception bounds those outputs and the timer reports their arrival without the
clock insertion.

7.2 Checks of the views
-----------------------

``make check-views`` checks the abstract, both timing models and the pin order, and ``make
check-views-selftest`` shows each check failing on a bad input. The abstract must match the die of the final
DEF, have every port on the edge, layer and position of the as-placed pin order, and close met1 to met4 as
section 6 states. The as-placed pin order must have the ports, edges, layers and order of the committed
file. Each model is timed in a wrapper under zero port delays against the flat netlist with its SPEF at the
same corner, both with the hand-off derates.

The arc tolerance is 10 ps. A model error adds to the slack of every port path at the top, and the hold
uncertainty of 50 ps is the smallest margin that the specification puts on a path. An error of a fifth of it
leaves 40 ps of that margin to the clock. The insertion that a model carries is the middle of its earliest
and latest clock tree paths under the late derate, and it must lie within half the plan's skew target of the
mean register arrival (0.15 ns at ss and 0.075 ns at ff), because the mean of a tree that meets its target
can never lie further than that from the middle of its extremes.

The results on run 24 are given below, with the shift hold check of section 2.2.

=================== ================================================================= =========
Check               Result                                                            Verdict
=================== ================================================================= =========
abstract            2714.460 x 1811.520 um as the die, 399 of 399 pins on the edge,   pass
                    layer and position of the pin order, met1 to met4 closed with
                    no area open away from the pins
model, ss           698 arcs compared, worst 8.3 ps off (``ahb_hrdata[11]`` setup),   pass
                    insertion 0.020 to 0.096 ns off
model, ff           698 arcs compared, worst 3.4 ps off (``ahb_hrdata[27]`` setup),   pass
                    insertion 0.000 to 0.016 ns off
pin order           399 ports on the committed edges, layers and order                pass
shift hold          7 crossings, worst hold slack 19.569 ns with 0.5 ns between the   pass
                    clock pins
=================== ================================================================= =========

The clock-to-output tables are moved as described in section 7.1, by up to 11.1 ps at ss and 4.2 ps at ff
on run 24, and each moved table meets the timer's arrival at its far corner. Before that move the ss model
of release 1.0 missed the tolerance on twelve late arcs of ``ahb_hrdata`` and ``ahb_hresp`` by up to
12.4 ps, with the model later than flat timing. The remaining differences come mostly from linear
interpolation between a late table's load points (4.7 fF and 326 fF) at the 10 fF probe load, which put the
release 1.0 ss model 8.2 ps on the optimistic side at ``ahb_hrdata[28]``; a top that loads these outputs far
from a load point should allow for that error.

Change from release 1.0: the ss model now passes its check, and the models' clock tree paths follow the
registers (section 7.1).

7.3 Estimates
-------------

The power and the IR drop rest on the SRAMs' typical-only Liberty and are estimates. The SRAM timing arcs
in the models come from the same typical view with a 10% derate, so every port path through an SRAM is an
estimate as well.
