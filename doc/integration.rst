================================
Tonale-MSS Integration Notes
================================

Tonale-MSS is the mixed-signal digitizer and source synchronizer of the tester ASIC. It is one hardened
block, ``tonale_mss``, on sky130hd with the product's restricted cell list, 2714.46 x 1811.52 um, with five
channels and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The vector bus enters on the west edge,
the converter interface on the east edge, the AHB-Lite subordinate on the north edge and the scan ports on
the south edge. What the ports do is given in the Tonale-MSS Interface Specification, and the block's own
floorplan, clocking and budgets in the Tonale-MSS Design Plan. These notes give what the chip must provide
and respect around the block. Figures come from run 17, the closing layout, made by the flow of commit
397a6a6, unless another run is named. Run 18 is the release run: ``make signoff`` rebuilt run 17 from a
clean clone of commit 68907e4, whose routed repair works to a tighter slew limit in its last rounds, and the
sign-off command passed it (SIGNOFF PASS). Its figures differ from run 17's by a few picoseconds.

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
0.27 ns. Run 17's worst port slacks under the hand-off constraints at ss are given beside them.

============== ========================= ================== ==================
Interface      Inside the block          Worst input slack  Worst output slack
============== ========================= ================== ==================
vector bus     9.09 - 5.9 - 0.27 ns      +0.066 ns (setup)  +0.280 ns (setup)
converter      10.0 - 4.0 - 0.27 ns      +0.484 ns (hold)   +0.111 ns (setup)
AHB-Lite       20.0 - 10.0 - 0.27 ns     +0.294 ns (hold)   -0.222 ns (setup)
============== ========================= ================== ==================

The AHB-Lite figure is negative only under the hand-off constraints, which drop the credit for the clock
path shared with the sign-off's reference register (section 7.1). With that credit, 0.311 ns, the layout's
own timing gives ``ahb_hrdata[9]`` a setup slack of +0.064 ns at ss_100C_1v60 on run 17. A chip that times
the block from the hand-off constraints will therefore see the read data 0.222 ns late at ss, and must
either allow for it or apply the same credit.

2. Clocks
=========

2.1 Clock trees
---------------

The three clocks are mutually asynchronous in functional mode. Each enters on the edge of its interface and
is buffered inside the block, ``clk_vec`` through a trunk from its pin to the die centre. The chip delivers
each clock to the pin only. The insertion delays and skews at the block's rising-edge registers are given
below, as the layout reports them (run 17, with the ``buf_4`` driver on each clock pin).

======== ============ ================= ============ ================= ============
Clock    Period       Mean insertion,   Skew, ss     Mean insertion,   Skew, ff
                                ss                      ff
======== ============ ================= ============ ================= ============
clk_vec  9.09 ns      6.291 ns          0.350 ns     2.258 ns          0.110 ns
clk_smp  10.0 ns      6.219 ns          0.249 ns     2.244 ns          0.056 ns
clk_ahb  20.0 ns      6.332 ns          0.222 ns     2.255 ns          0.108 ns
======== ============ ================= ============ ================= ============

The design plan holds each tree to 0.30 ns of skew at ss and 0.15 ns at ff. On run 17, ``clk_vec`` misses
the ss target by 0.050 ns, and every other tree meets its targets. The mean insertions of ``clk_smp`` and
``clk_ahb`` lie 0.072 and 0.041 ns from that of ``clk_vec`` at ss, within the plan's 0.15 ns. The sign-off's
port-register skew items passed in the release run (run 18), which rebuilt the layout of run 17.

2.2 What the chip must do
-------------------------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock
pin. The sequencer's launch and capture registers for the vector bus must therefore be clocked so that the
chip's ``clk_vec`` reaches them at the same time as it reaches the block's registers on average, which means
that the chip's tree must treat the block's ``clk_vec`` pin as a sink with the insertion of the table above
(6.291 ns at ss, 2.258 ns at ff). The same holds for ``clk_smp`` towards the converter interface cells and for
``clk_ahb`` towards the fabric. An error in that balance comes off the 5.9 ns, 4.0 ns or 10 ns outside the
block one for one.

In scan shift the tester drives all three clock pins from one 25 MHz clock, and scan chains cross between
the domains. The block's trees are balanced to each other for this (section 2.1), and every crossing of the
chains has a lockup flop (section 5). The shift hold check with one clock pin lagging the others by 0.5 ns
passes on all seven crossings, with a worst hold slack of 19.563 ns (run 17), since each lockup flop gives
the crossing half a shift period. The chip must deliver the shift clock to the three pins within 0.5 ns of
each other, the skew that has been checked.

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

The table below gives the block's own static IR drop from the sign-off's IR check on run 18, at the typical
corner, with ideal supplies at every met5 pin shape, against the specification's 2% per rail.

====== ================== ==================== ============
Rail   Drop               Limit                Run
====== ================== ==================== ============
VPWR   0.859% (15.5 mV)   2%                   18
VGND   0.837% (15.1 mV)   2%                   18
====== ================== ==================== ============

In a hierarchy the limit is shared between the levels, since their drops add. The chip's grid, from its
supply to the block's pins, must stay within the remainder, 1.1% a rail with run 18's figures, at the worst
of the pins.

The block draws an estimated 220 mW at the workload of the testbench (run 18, tt_025C_1v80, all three
clocks at their nominal rates, activity from a run without cell delays, so glitch power is left out). The
figure is an estimate, because the SRAMs have a typical-only Liberty, whose power the sign-off takes with
4 mW a macro added, and the IR drop rests on the same figures.

5. Scan
=======

The block has full scan in 16 chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Shift
runs at 25 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` is static during test and routes each
reset pin around its synchronizer. ``scan_en`` also opens every clock gate. Chains cross between clock domains
through lockup flops (``sky130_fd_sc_hd__dfrtn_1``, falling-edge flops), seven in all on run 17. The
chains hold 19,265 scan flops and the seven lockup flops. Their lengths are given below (run 17, lockup flops
included).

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
clock gates through 8 to 20 levels of buffers. At ss_100C_1v60 its worst arrival is 9.429 ns after the pin
changes, 23.6% of the 40 ns shift period, and every scan-enable pin settles at least 19.129 ns before its
bound, the capture edge less the flop's setup and the 0.27 ns uncertainty for a change 10 ns after the shift
edge (run 18 layout, own scan-enable check). The tester may therefore change ``scan_en`` up to about 29 ns
after a shift edge reaches the registers and still capture on the next one.

6. Layout at the top
====================

The abstract closes met1 to met4 over the whole outline except an opening of one track pitch around each
signal pin, and met5 over the whole outline except at the supply pins, since the block's grid occupies met5.
No chip wire may cross the block on any of these layers. Every signal pin lies on the die edge, at least
30 um from a corner, on met3 on the west and east edges and met2 on the north and south edges, and the chip
reaches it from outside the outline on the pin's own layer. The SRAMs lie inside the block with their own
5 um halo, so the chip has no keep-out of its own inside the outline. Outside the outline the chip must leave
room for the wires into the pins, which the table below counts by edge (run 17).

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
tonale_mss_MODE_CORNER.sdc             constraints of func and shift at each corner, as signed off
tonale_mss_pins.txt                    pin order as placed
====================================== ===================================================================

The hand-off constraints need no script of the sign-off's installation. Each file is written at one corner
in one mode from the routed layout and its parasitics, and its port delays hold the clock insertion as a
number, which a comment at its head gives. Inputs take the late insertion for ``-max`` and the early one for
``-min``, and time exactly as the sign-off times them. Outputs take the early insertion for ``-max`` and the
late one for ``-min``, which drops the credit for the clock path that they share with the sign-off's
reference register, 0.311 ns at ss on the worst AHB-Lite output of run 17 (section 1.2). The insertions
assumed on run 17 are listed below.

======== ============================ ============================
Clock    ss_100C_1v60, early / late   ff_n40C_1v95, early / late
======== ============================ ============================
clk_vec  5.692 / 6.291 ns             2.043 / 2.258 ns
clk_smp  5.627 / 6.219 ns             2.031 / 2.244 ns
clk_ahb  5.729 / 6.332 ns             2.040 / 2.255 ns
======== ============================ ============================

The timing models are written one corner a session, from constraints without driving cells. They hold the
block's 5% OCV derates in their setup and hold arcs, but not in their clock-to-output arcs and clock tree
paths, which the chip's own derates must scale as those of any cell. Each model's ports take the chip's
actual drive.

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

The results on run 17 are given below, with the shift hold check of section 2.2. On run 18 the same checks
gave the same verdicts: the ss model missed on nine late clock-to-output arcs of ``ahb_hrdata`` and
``ahb_hresp``, worst 12.3 ps (``ahb_hrdata[27]``), the ff model's worst arc was 5.2 ps off, and the abstract,
the pin order and the shift hold check passed.

=================== ================================================================= =========
Check               Result                                                            Verdict
=================== ================================================================= =========
abstract            2714.460 x 1811.520 um as the die, 399 of 399 pins on the edge,   pass
                    layer and position of the pin order, met1 to met4 closed with
                    no area open away from the pins
model, ss           698 arcs compared, 12 over 10 ps, worst 12.4 ps off               fail
                    (``ahb_hrdata[27]`` setup), insertion 0.030 to 0.067 ns off
model, ff           698 arcs compared, worst 5.0 ps off, insertion 0.003 to 0.011     pass
                    ns off
pin order           399 ports on the committed edges, layers and order                pass
shift hold          7 crossings, worst hold slack 19.563 ns with 0.5 ns between the   pass
                    clock pins
=================== ================================================================= =========

The twelve arcs that miss at ss are the late clock-to-output arcs of eleven ``ahb_hrdata`` bits and of
``ahb_hresp``, 10.1 to 12.4 ps off, all with the model later than flat timing, so the model is pessimistic
there. The offset is the writer's, as described in section 7.1. It is the same at every clock transition and
load of a table (11.2 ps on the late fall arc of ``ahb_hrdata[27]``), and it does not move with the derates,
the clock uncertainty, case analysis, the port loads and transitions, the number of timer threads or a
single-corner scene. It does move with the writer's transition index: a maximum transition of 0.8 ns or more
raised it to 14.7 ps.

With the tables moved, the timing models were written again from the run 18 layout and checked. The ss
model passed with 698 arcs compared and the largest difference 8.2 ps (``ahb_hrdata[28]`` setup), and the ff
model passed with the largest difference 3.5 ps (``ahb_hrdata[3]`` setup). The insertions were unchanged. The largest ss
difference is now on the optimistic side, because the model is earlier than flat timing. Of it, 9.5 ps comes
from linear interpolation between the late table's load points (4.7 fF and 326 fF) at the 10 fF probe load,
and the two timers differ by 1.3 ps the other way. A top that loads these outputs far from a load point
should allow for that error.

7.3 Estimates
-------------

The power and the IR drop rest on the SRAMs' typical-only Liberty and are estimates. The SRAM timing arcs
in the models come from the same typical view with a 10% derate, so every port path through an SRAM is an
estimate as well.
