================================
Tonale-MSS Integration Notes
================================

Tonale-MSS is the mixed-signal digitizer and source synchronizer of the tester ASIC. It is one hardened
block, ``tonale_mss``, on sky130hd with the product's restricted cell list, 2714.46 x 1811.52 um, with five
channels and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The vector bus enters on the west edge,
the converter interface on the east edge, the AHB-Lite subordinate on the north edge and the scan ports on
the south edge. What the ports do is given in the Tonale-MSS Interface Specification, and the block's own
floorplan, clocking and budgets in the Tonale-MSS Design Plan. These notes give what the chip must provide
and respect around the block.

The notes describe the RTL and layout of commit a888412. The outline, the pins and their order are those of
release 1.0, and the base layers carry spare cells placed by the rules of release 1.2 (section 8). Layout
figures come from run 44, which built that commit, and from run 46, ``make signoff`` with ``--record`` on the
same commit, whose final DEF is identical to that of run 44. Sign-off figures come from run 47, the sign-off
command on run 46's layout with the bench of commit 147ec12. Section 8 also describes the base of release
1.2, on which metal-only changes are made, and names the runs of that base where it gives their figures.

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

Status and buffer accesses on the AHB-Lite port take 2 to 16 wait states at the nominal clock rates
(Interface Specification, section 2.3). The bridge confirms each buffer answer for three vector cycles
(section 3), which adds a few vector cycles to every buffer access. Both bounds hold with that
confirmation, and the testbench checks them.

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
are given below (run 46, ``make port-slack``). The report names the worst port of each bound only.

=============== ================================== ==================================
Port, bound     ss_100C_1v60                       ff_n40C_1v95
=============== ================================== ==================================
input, setup    +0.369 ns (``vec_event[7]``)       +2.010 ns (``vec_event[7]``)
input, hold     +0.820 ns (``cnv_adc_data[77]``)   +0.253 ns (``vec_event[2]``)
output, setup   +0.110 ns (``cnv_dac_data[23]``)   +2.152 ns (``vec_done[3]``)
output, hold    +0.974 ns (``vec_busy[0]``)        +0.289 ns (``vec_done[4]``)
=============== ================================== ==================================

Every figure is positive. The sign-off, which counts from the late arrival at the reference register
(section 7.1), gives the same output ``cnv_dac_data[23]`` +0.270 ns at ss. In shift mode the setup figures
are larger and the hold figures are those of functional mode.

2. Clocks
=========

2.1 Clock trees
---------------

The three clocks are mutually asynchronous in functional mode. Each enters on the edge of its interface and
is buffered inside the block in two trunk stages to the die centre and from there to the regions, with no
buffer shared between the clocks (Design Plan, section 2.4). The chip delivers each clock to the pin only.
The insertion delays and skews at the block's rising-edge registers are given below, as the final stage of
run 44 reads them on the routed layout with the ``buf_4`` driver on each clock pin.

======== ============ ================= ============ ================= ============
Clock    Period       Mean insertion,   Skew, ss     Mean insertion,   Skew, ff
                      ss                             ff
======== ============ ================= ============ ================= ============
clk_vec  9.09 ns      3.442 ns          0.365 ns     1.282 ns          0.152 ns
clk_smp  10.0 ns      3.359 ns          0.237 ns     1.245 ns          0.119 ns
clk_ahb  20.0 ns      3.312 ns          0.241 ns     1.212 ns          0.107 ns
======== ============ ================= ============ ================= ============

The design plan holds each tree to 0.30 ns of skew at ss and 0.15 ns at ff. ``clk_vec`` misses both, by 0.065
and 0.002 ns, and both misses are listed as pending in the project. ``clk_smp`` and ``clk_ahb`` meet both. On
run 44 the latest ``clk_vec`` register at ss is a shadow configuration register of channel 1, at 3.613 ns, and
the latest ``clk_ahb`` register a configuration register of channel 4, at 3.442 ns. The mean insertions of
``clk_smp`` and ``clk_ahb`` lie 0.083 and 0.130 ns from that of ``clk_vec`` at ss and 0.037 and 0.070 ns at
ff, within the plan's 0.15 ns. Every register clock pin has at most 150 ps of transition at tt, the worst
128.1 ps (sign-off clock check of run 47).

2.2 What the chip must do
-------------------------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock
pin. The sequencer's launch and capture registers for the vector bus must therefore be clocked so that the
chip's ``clk_vec`` reaches them at the same time as it reaches the block's registers on average, which means
that the chip's tree must treat the block's ``clk_vec`` pin as a sink with the insertion of the table above
(3.442 ns at ss, 1.282 ns at ff). The same holds for ``clk_smp`` towards the converter interface cells and for
``clk_ahb`` towards the fabric. An error in that balance comes off the 5.9 ns, 4.0 ns or 10 ns outside the
block one for one. The chip's tree has to absorb the difference of 2.16 ns between the corners for
``clk_vec``. The timing models carry the same insertion (section 7.2).

In scan shift the tester drives all three clock pins from one 25 MHz clock, and scan chains cross between
the domains. The block's trees are balanced to each other for this (section 2.1), and every crossing of the
chains has a lockup flop (section 5). The shift hold check with one clock pin lagging the others by 0.5 ns
passes on all seven crossings, with a worst hold slack of 19.686 ns (run 46), since each lockup flop gives
the crossing half a shift period. The chip must deliver the shift clock to the three pins within 0.5 ns of
each other, the skew that has been checked for shift.

The scan flops' hold checks carry no scan-enable condition, so the shift mode also times the
register-to-register paths that cross between the domains outside the chains. While ``scan_en`` is high the
scan flops do not take these paths, but a capture cycle that pulses more than one domain on one tester edge
does. The crossing hold check (``make crossing-hold``) on the final layout of run 46 found 3,039 such paths,
which held with +0.132 ns at ff_n40C_1v95 when the three pins were together, the worst into a synchronizer's
first stage, and with one pin 0.5 ns late 1,621 of them missed, by up to 0.368 ns. For such capture cycles the
chip must deliver the three pins within 0.132 ns of each other at ff, or the test program must capture one
domain at a time, or mask the captures of every crossing endpoint.

3. Resets
=========

All resets are active low and act asynchronously. ``rst_vec_n`` and ``rst_smp_n`` can be asserted and
released at any time. Each is released through a two-stage synchronizer and one distribution register in its
domain, so every channel leaves reset on the same edge, three edges after the edge that first samples the pin
high. The block brings each to its synchronizers within 4.5 ns. ``rst_ahb_n`` must be released synchronously
to ``clk_ahb``, from a fabric register, within the 10 ns AHB-Lite input budget, because the block times it
for recovery and removal and takes the first transfer in the first cycle after the release. The table below
gives what a reset of one domain alone does, as the Interface Specification (section 1.2) defines it.

=========== =============================================================================================
Reset alone Effect seen at the ports
=========== =============================================================================================
rst_vec_n   The queue empties, captures and bursts stop, and the capture and source FIFOs are cleared.
            ``vec_busy`` is high from the assertion until every channel is out of reset with its shadow
            configuration loaded. A status or buffer access pending at the assertion gets ERROR without
            effect or OKAY with its effect. A buffer write that the vector domain has already taken gets
            OKAY and is written by the time the vector domain leaves reset, unless ``rst_ahb_n`` is also
            asserted before then. Every later status or buffer access gets ERROR without effect until the
            fifth ``clk_vec`` edge after the edge that first samples the release. Configuration registers
            stay accessible and the buffers keep their contents.
rst_smp_n   The sample index restarts at 0, the capture and source FIFOs are cleared and ADC samples are
            dropped. From the assertion the DAC outputs the idle code with ``cnv_dac_valid`` low, until the
            sample domain is out of reset and the two halves of the source FIFO have cleared each other,
            which takes a few cycles of each clock after the assertion. Queued triggers are dropped and
            counted, and triggers are dropped until the next accepted ALIGN.
rst_ahb_n   The configuration returns to its reset values, which the channels then take. While the reset
            is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero, and no transfer
            is accepted. It may be asserted at any moment, and an access that it cuts is completed or
            dropped inside the block.
=========== =============================================================================================

The crossings behind these outcomes are closed by their structure, not by timing (Design Plan, section 2.2).
A sample reset stops the FIFO pointers of the sample halves but never clears them, so no pointer that the
reset moved can reach the vector domain ahead of the reset's synchronized level. The two halves of the source
FIFO then clear each other by a handshake of synchronized levels, which depends neither on the clock ratio
nor on the length of the reset. The averager
and the source address unit grant bus accesses and select SRAM ports only out of vector reset, so no buffer
port is selected while ``rst_vec_n`` is low. The bridge confirms each buffer answer for three vector cycles
against its own reset level. A read that the vector reset overtakes in that time is withdrawn with ERROR. A
write that it overtakes is read back once the vector domain is out of reset and written again only when the
word differs, so every write is made once.

In scan mode (``scan_mode`` high) each reset pin reaches its registers directly, around its synchronizer.

4. Power
========

4.1 Supplies
------------

The block has one supply, ``VPWR``, and one ground, ``VGND``, which also serve the SRAMs. Its grid has met1
rails, met4 straps and met5 straps 5 um wide at a 100 um pitch, with narrower met5 straps on the SRAM rings.
The supply pins are the ends of the met5 straps on the west and east die edges, 5.0 um deep, 44 pin shapes a
net on each of the two edges. The chip's core ring or grid joins them there, on met5, from both sides.

4.2 IR drop and power
---------------------

The table below gives the block's own static IR drop from the sign-off's IR check on run 47, at the typical
corner, with ideal supplies at every met5 pin shape, against the specification's 2% per rail.

====== ================== ==================== ============
Rail   Drop               Limit                Run
====== ================== ==================== ============
VPWR   0.86% (15.5 mV)    2%                   46
VGND   0.85% (15.2 mV)    2%                   46
====== ================== ==================== ============

In a hierarchy the limit is shared between the levels, since their drops add. The chip's grid, from its
supply to the block's pins, must stay within the remainder, 1.14% a rail with these figures, at the worst of
the pins.

The block draws an estimated 216.18 mW at the workload of the testbench (run 47, tt_025C_1v80, all three
clocks at their nominal rates, activity from a run without cell delays, so glitch power is left out), of
which 48.26 mW is in the clock network. The figure is an estimate, because the SRAMs have a typical-only
Liberty, whose power the sign-off takes with 4 mW a macro added, and the IR drop rests on the same figures.

5. Scan
=======

The block has full scan in 16 chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Shift
runs at 25 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` is static during test and routes each
reset pin around its synchronizer. ``scan_en`` also opens every clock gate. Chains cross between clock domains
through lockup flops (``sky130_fd_sc_hd__dfrtn_1``, falling-edge flops), seven in all. The chains hold all
19,877 registers of the block as scan flops, the seven lockup flops and no spare flop (section 8.5). The
project's scan shift simulation passes 128 bits through each chain of the final netlist of run 46. The table
below gives each chain's length, lockup flops included, and its domains in shift order (run 44).

============================ ================ ================ ================================
Chains                       Flops            Lockup flops     Domains from ``scan_in``
============================ ================ ================ ================================
0                            1243             1                clk_ahb
1                            1244             2                clk_ahb, then clk_smp
2                            1243             1                clk_smp
3                            1244             1                clk_smp
4                            1244             2                clk_smp, then clk_vec
5, 7, 8, 10, 11, 13, 14      1242 each        none             clk_vec
6, 9, 12, 15                 1243 each        none             clk_vec
============================ ================ ================ ================================

The shift constraints time ``scan_in`` against ``clk_vec``, so a chain that begins in another domain starts
with a lockup flop on ``clk_vec``. The lockup flops stand at the positions below, counted from ``scan_in``
with the first flop of the chain at position 0 (run 44).

=============== ====== ========= ========== ========================
Lockup flop     Chain  Position  Clock      Crossing
=============== ====== ========= ========== ========================
scan_lockup_0   0      0         clk_vec    scan_in to clk_ahb
scan_lockup_1   1      0         clk_vec    scan_in to clk_ahb
scan_lockup_2   1      894       clk_ahb    clk_ahb to clk_smp
scan_lockup_3   2      0         clk_vec    scan_in to clk_smp
scan_lockup_4   3      0         clk_vec    scan_in to clk_smp
scan_lockup_5   4      0         clk_vec    scan_in to clk_smp
scan_lockup_6   4      346       clk_smp    clk_smp to clk_vec
=============== ====== ========= ========== ========================

The tester changes every input up to 10 ns after a shift clock edge and strobes every output 10 ns before the
next edge, and the shift constraints of the hand-off hold the block to that.

``scan_en`` is held constant in both modes, so neither mode times it, but the tester must let it settle after
the last shift edge before the capture edge. From the south pin it reaches the 19,877 scan flops and the 164
clock gates through 9 to 29 levels of buffers, and the scan-enable pins of the 190 spare flops are tied low.
At ss_100C_1v60 its worst arrival is 12.643 ns after the pin changes, 31.6% of the 40 ns shift period, and
every scan-enable pin settles at least 16.320 ns before its bound, the capture edge less the flop's setup
and the 0.27 ns uncertainty for a change 10 ns after the shift edge (run 46, own scan-enable check). The
tester may therefore change ``scan_en`` up to about 26 ns after a shift edge reaches the registers and still
capture on the next one.

6. Layout at the top
====================

The abstract closes met1 to met4 over the whole outline except an opening of one track pitch around each
signal pin, and met5 over the whole outline except at the supply pins, since the block's grid occupies met5.
No chip wire may cross the block on any of these layers. Every signal pin lies on the die edge, at least
30 um from a corner, on met3 on the west and east edges and met2 on the north and south edges, and the chip
reaches it from outside the outline on the pin's own layer. The SRAMs lie inside the block with their own
5 um halo, so the chip has no keep-out of its own inside the outline. Outside the outline the chip must leave
room for the wires into the pins, which the table below counts by edge (final DEF of run 44).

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
the early-to-late spread worse than in the sign-off (0.160 ns for a ``clk_smp`` output at ss) and an input's
hold as much better. The insertions of run 44 are listed below.

======== ============================ ============================
Clock    ss_100C_1v60, early / late   ff_n40C_1v95, early / late
======== ============================ ============================
clk_vec  3.114 / 3.442 ns             1.160 / 1.282 ns
clk_smp  3.043 / 3.363 ns             1.126 / 1.245 ns
clk_ahb  2.997 / 3.312 ns             1.096 / 1.212 ns
======== ============================ ============================

The timing models are written one corner a session, from constraints without driving cells. They hold the
block's 5% OCV derates in their setup and hold arcs, but not in their clock-to-output arcs and clock tree
paths, which the chip's own derates must scale as those of any cell. Each model's ports take the chip's
actual drive.

The model writer's earliest and latest clock tree paths span every clocked pin, the clock gates included,
which the trees clock ahead of their registers on purpose. The views script therefore moves the earliest and
latest clock tree path of each clock onto its earliest and latest rising-edge register arrival (0.533 ns for
the earliest path of ``clk_vec`` at ss, 0.221 ns at ff, and 0.000 ns elsewhere on run 44), so that a chip
tree that balances the pin to the model's insertion balances it to the registers.

The model writer places every clock-to-output table of a clocked output off the timer's own arrival by an
amount that is the same at every point of the table and grows with the clock insertion ahead of the
launching register. A bare chain of clock buffers shows the same behaviour (0 ps behind one buffer, 2.1 ps
behind ten and 7.4 ps behind forty), so the layout is not the cause. The views script therefore moves each
such table onto the timer's arrival at its first point (zero clock transition, no load beyond the pin) and
stops unless the moved table also meets the timer's arrival at its far corner within 2 ps. The 64 tables of
``scan_out`` are left as written, because only a path exception bounds those outputs and the timer reports
their arrival without the clock insertion.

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

The results on the views of run 44 are given below, with the shift hold check of section 2.2 on run 46.

=================== ================================================================= =========
Check               Result                                                            Verdict
=================== ================================================================= =========
abstract            2714.460 x 1811.520 um as the die, 399 of 399 pins on the edge,   pass
                    layer and position of the pin order, met1 to met4 closed with
                    no area open away from the pins
model, ss           698 arcs compared, worst 8.2 ps off (``ahb_hrdata[10]`` setup),   pass
                    insertion 0.010 to 0.026 ns off
model, ff           698 arcs compared, worst 3.1 ps off (``ahb_hreadyout`` setup),    pass
                    insertion 0.007 to 0.020 ns off
pin order           399 ports on the committed edges, layers and order                pass
shift hold          7 crossings, worst hold slack 19.686 ns with 0.5 ns between the   pass
                    clock pins
=================== ================================================================= =========

The clock-to-output tables are moved as described in section 7.1, 516 tables by up to 9.2 ps at ss and
3.4 ps at ff on run 44, and each moved table meets the timer's arrival at its far corner. The remaining
differences come mostly from linear interpolation between a late table's load points at the 10 fF probe
load. A top that loads these outputs far from a load point should allow for that error.

7.3 Estimates
-------------

The power and the IR drop rest on the SRAMs' typical-only Liberty and are estimates. The SRAM timing arcs
in the models come from the same typical view with a 10% derate, so every port path through an SRAM is an
estimate as well.

8. Spare cells
==============

From release 1.2 the base layers carry spare cells, so that a fix found after the masks are made can be wired
in metal and vias alone (Design Plan, section 7). Spare groups of 13 cells hold the gates and flip-flops that
common fixes need, and a finer lattice of single buffers, each with a diode beside it, lets a fix take a
signal from a base net close to where that net runs. The spare cells carry no function. Their inputs are tied
to tie cells and their outputs are left open. They are placed and fixed before global placement, so no later
stage moves, sizes or buffers them. Spare instance names begin with ``spare_``, followed by ``gNNN_`` in group
NNN and ``lNNN_`` at lattice site NNN. Sections 8.1 to 8.9 describe the base of release 1.2, on which a
metal-only change is made. Their figures come from the final layout of run 26, the first whole sign-off of
1.2, built in a clean clone, and the counts, area and reach among them from the project's spare report on
that layout. Figures marked as planned follow from the floorplan and the flow's rules. The layout that these
notes describe places its spare cells by the same rules, and section 8.10 gives its own figures.

8.1 Spare groups
----------------

A group holds the cells in the table below. Inputs tied low are on the net ``spare_gNNN_lo`` and inputs tied
high on ``spare_gNNN_hi``, both driven by the tie cell of the group.

============================== ============ ===== =====================================================
Instance                       Cell         Count Inputs in the base
============================== ============ ===== =====================================================
``spare_gNNN_nand2_0``, ``_1`` ``nand2_4``  2     A, B low
``spare_gNNN_inv_0``, ``_1``   ``inv_4``    2     A low
``spare_gNNN_nor2``            ``nor2_2``   1     A, B low
``spare_gNNN_a21oi``           ``a21oi_2``  1     A1, A2, B1 low
``spare_gNNN_o21ai``           ``o21ai_2``  1     A1, A2, B1 low
``spare_gNNN_mux2``            ``mux2_4``   1     A0, A1, S low
``spare_gNNN_xor2``            ``xor2_2``   1     A low, B high
``spare_gNNN_buf``             ``buf_8``    1     A low
``spare_gNNN_flop_reset``      ``sdfrtp_4`` 1     D, SCD, SCE low, RESET_B high, CLK on the group's domain
``spare_gNNN_flop_set``        ``sdfstp_2`` 1     D, SCD, SCE low, SET_B high, CLK on the group's domain
``spare_gNNN_tie``             ``conb_1``   1     none
============================== ============ ===== =====================================================

A group covers 178.92 um2 in four lines of abutting cells on four adjacent rows, at most 19.32 um wide and
10.88 um tall, with a free site on each side of the tie cell (Design Plan, section 7.1).

The groups are laid out region by region, a region being a run of placement rows of one extent, and each group
is placed on the free sites nearest to a point of its region's grid. The table below gives the regions, the
planned grids and the groups of run 26 by the domain of their flops (section 8.2).

=================== ========================== ============================= ====== ======= ======= =======
Region              Extent (um)                Grid (planned)                Groups clk_vec clk_smp clk_ahb
=================== ========================== ============================= ====== ======= ======= =======
middle band         x 10.12 to 2704.34,        3 rows of 17, 158.48 um apart 51     38      7       6
                    y 704.48 to 1104.32        along the band, 133.28 um
                                               across
gap strips, 8       x 481.62 to 599.38,        4 on each strip's centre      32     30      2       0
                    1026.26 to 1143.56,        line, 173.40 to 174.08 um
                    1570.44 to 1688.20,        apart
                    2115.08 to 2232.38,
                    y 10.88 to 704.48 and
                    1104.32 to 1800.64
outer channels, 4   x 10.12 to 54.74 and       3 on each channel's centre    12     12      0       0
                    2659.26 to 2704.34,        line, 231.20 to 232.11 um
                    y as the gap strips        apart
total                                                                        95     80      9       6
=================== ========================== ============================= ====== ======= ======= =======

The groups are numbered first in the regions south of the band, from west to east (``spare_g000`` to
``spare_g021``), then in the band, row by row from the south (``spare_g022`` to ``spare_g072``), and last in
the regions north of it, from west to east (``spare_g073`` to ``spare_g094``). Inside a strip or channel they
run from south to north, and inside a band row from west to east. Every point of the rows lies within 148.7 um
of the centre of a complete group (run 26, as at its spares stage), against a target of 150 um, the farthest
at (168.13, 1102.96) um on the band's north edge.

8.2 Domains of the spare flops
------------------------------

The two flops of a group are clocked in the base by the domain of the registers around them. After the first
placement the flow takes, for each group, the clock that most of the 24 registers nearest to the group have,
and joins both flops to that clock before the tree is built. A change of domain is not a metal-only fix,
because the flops' clock pins and branch would load a leaf of the other tree that was not sized for them. On
run 26, 80 groups are on ``clk_vec``. The other 15 are listed in the table below with the lower-left corner of
their reset flop on the die.

=============== ======= ======================== ======== ========
Group           Domain  Region                   x (um)   y (um)
=============== ======= ======================== ======== ========
``spare_g025``  clk_ahb band, south row          569.0    764.3
``spare_g031``  clk_smp band, south row          1512.5   764.3
``spare_g034``  clk_smp band, south row          1984.4   764.3
``spare_g042``  clk_ahb band, middle row         561.2    897.6
``spare_g044``  clk_ahb band, middle row         886.4    897.6
``spare_g048``  clk_smp band, middle row         1521.2   897.6
``spare_g050``  clk_ahb band, middle row         1829.4   897.6
``spare_g051``  clk_smp band, middle row         1990.4   897.6
``spare_g057``  clk_smp band, north row          244.3    1030.9
``spare_g058``  clk_smp band, north row          403.4    1030.9
``spare_g059``  clk_ahb band, north row          569.0    1030.9
``spare_g061``  clk_ahb band, north row          878.1    1030.9
``spare_g071``  clk_smp band, north row          2453.6   1030.9
``spare_g082``  clk_smp gap strip, north         1081.5   1534.1
``spare_g083``  clk_smp gap strip, north         1081.5   1708.2
=============== ======= ======================== ======== ========

The layout flow writes each group's domain and position to ``build/pnr/spare_domains.txt`` at the scan
stitching stage.

8.3 Buffer lattice
------------------

A lattice site holds a ``buf_4`` for a tap and a ``diode_2`` for an antenna fix. A full site also holds a tie
cell, and a lean site takes the low net of a full site within 100 um, so that a lattice tie serves at most two
buffers. The cells of a site are given in the table below with their counts on run 26.

=========================== ============ ================================================== =====
Instance                    Cell         Inputs in the base                                 Count
=========================== ============ ================================================== =====
``spare_lNNN_buf``          ``buf_4``    A low, on ``spare_lNNN_lo`` or a full site's net   571
``spare_lNNN_diode``        ``diode_2``  DIODE open                                         571
``spare_lNNN_tie``          ``conb_1``   none (LO drives ``spare_lNNN_lo``)                 286
=========================== ============ ================================================== =====

A full site covers 13.76 um2 and a lean one 10.01 um2 (Design Plan, section 7.3). Each lattice has rows on
both edges of its region and alternate rows offset by half the spacing along them, and the buffer of each site
stands on its lattice point. The table below gives the lattice by region.

=============== ======================================================================== =============
Region          Arrangement (planned)                                                    Sites
=============== ======================================================================== =============
middle band     10 rows 44.43 um apart, with 28 and 27 sites 99.79 um apart in turn      275
gap strip       20 rows 36.51 to 36.65 um apart, with a site on each side edge and one   30 a strip,
                on the centre line in turn                                               240
outer channel   one column of 14 sites on the centre line, 49.54 to 49.74 um apart       14 a channel,
                                                                                         56
total                                                                                    571
=============== ======================================================================== =============

No point of the rows lies farther than 49.1 um from the buffer of a complete lattice site (run 26), against a
target of 50 um, the farthest at (1659.45, 281.52) um in a gap strip.

8.4 Clock leaves of the spare flops
-----------------------------------

A fix may move a clock sink with its branch, about 40 fF, onto the leaf of a spare flop. The spare flops
therefore hang on leaves without base registers, which the tree keeps well inside the specification's 150 ps
at tt. The clock tree stage gives each group's flops a leaf buffer of their own beside them
(``clock_leaf_gNNN``), fed from the net that feeds the leaf that the tree builder gave them, so that they
arrive with that leaf's registers. Where the builder already gave spare flops a leaf without base registers,
they keep it. The tree stage holds each such leaf to 95% of 110 ps at tt on estimated wires, leaving the rest
to routing, and sizes it for the mean arrival of its branch. The final stage checks the clock pins on the
leaves of spare flops against 120 ps at tt on the routed layout. The leaves of run 26 are given in the table
below.

==================================================== ============== ====== ===================================
Leaf                                                 Buffer         Leaves Groups
==================================================== ============== ====== ===================================
own leaf                                             ``clkbuf_8``   68     one each
own leaf, sized down for the branch's mean arrival   ``clkbuf_4``   15     one each
the tree builder's, with three spare flops only      ``clkbuf_16``  8      the 12 groups of the outer channels
==================================================== ============== ====== ===================================

On the 91 leaves the worst clock-pin transition is 0.0675 ns at tt, against the limit of 0.120 ns (run 26,
final stage). By the flow's fit of the typical Liberty, applied to the extracted load of each leaf of run 26,
a moved sink may add at least 38 fF of branch and pin to a ``clkbuf_4`` leaf and 72 fF to a ``clkbuf_8`` leaf
before its clock pins reach the specification's 150 ps at tt.

8.5 Scan
--------

The spare flops stay off the 16 chains. Their SCE and SCD are tied low, the scan stitching leaves out the
instances with the ``spare_`` prefix, and the chain coverage check fails if one stands on a chain. The chains
of run 26 hold 19,265 scan flops and seven lockup flops, 1,204 to 1,206 a chain, with no spare flop on them
(scan stitching stage). The chains of this layout are given in section 5. A fix that puts a spare flop on a
chain writes its own chain order, which the test program must then follow.

8.6 Fixes
---------

A fix builds its logic from the nearest complete group, which lies within 150 um of any point of the rows. The
group's ``nand2_4``, ``inv_4`` and ``mux2_4`` and its flops drive the fix's sinks directly. The series-stack
gates (``nor2_2``, ``a21oi_2``, ``o21ai_2`` and ``xor2_2``) reach only 73 to 83 um within the 0.5 ns
transition limit at ss_100C_1v60 (Design Plan, section 7.2), so they drive only inside their group or through
its ``buf_8``.

A metal-only change cannot size the driver of a base net, so a fix taps such a net with a branch of at most
50 um to the nearest lattice buffer, and that buffer drives the signal onward to the group. A net driven by a
single-drive series-stack gate (for example ``nor2_1`` or ``a21oi_1``) allows a branch of only 25 to 35 um
(Design Plan, section 7.3), so it is tapped where it passes that close to a lattice site, or else the fix
rebuilds the term from the gate's inputs with the group's gate of the same kind. A rerouted net that breaks
the antenna rule takes the ``diode_2`` of the lattice site nearest the gate that it fails at, since a
metal-only change can add no diode. A spare flop keeps its group's domain, so a fix that needs a register of
another domain takes it from a group of that domain (section 8.2).

8.7 Masks of a metal-only change
--------------------------------

The table below gives the layers that a metal-only change rewrites and those that it keeps. Every cell keeps
its master and place, fill included.

============================================================================= ==========
Layers                                                                        Change
============================================================================= ==========
diffusion, tap, wells, poly, implants, licon, ``li1``                         kept
``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3``, ``met4`` rewritten
``via4``, ``met5`` (the grid)                                                 kept
============================================================================= ==========

Most spare pins are on ``li1`` and are reached through ``mcon``. RESET_B of ``sdfrtp_4``, SET_B and SCE of
``sdfstp_2`` and B of ``xor2_2`` are on ``met1`` inside the cell. The router lays no wire on ``li1`` (none in
the final DEF of run 26), so the ``li1`` of the layout is that of the cells.

8.8 Change flow
---------------

A change is a script on the released base as make rebuilds it from the frozen RTL and scripts, driven by an
edit file of connections, in which a spare pin joins a net or a sink pin moves to another net.
``make change CHANGE_EDIT=FILE`` first sums the components of the rebuilt base's final DEF and its GDS outside
the metal stack and stops unless they match the released base's checksums, which ``make base-record`` writes
once from the release build into ``tools/released_base.txt``. It then applies the patches of ``eco/`` to a
copy of the RTL and testbench and the edit to the base's final database, refuses any edit that would add,
remove, move or resize a cell, reroutes the nets that the edit touched, and extracts and times the change at
both corners. ``make change-signoff`` runs the sign-off of the change's own configuration,
``signoff/tonale_mss_change.toml``, which holds the block's limits unchanged and keeps the base layers, pins,
pin order and outline of the base, with no cell added, removed, resized or moved. The edit form, the refusals
and the change folder are given in Tonale-MSS Metal-Only Changes.

8.9 Change from release 1.1
---------------------------

The table below compares the standard cells of run 26 with those of release 1.1 (run 24). The area leaves out
the SRAMs and the fill, decap and tap cells, and utilization is that area over the 1,976,622 um2 of core
outside the SRAMs.

===================================== ===================== =========================
Figure                                Release 1.1, run 24   Release 1.2, run 26
===================================== ===================== =========================
standard-cell area                    1,300,387 um2         1,318,699 um2
spare cells                           none                  2,663 cells, 23,787 um2
spare share of the standard cells     none                  1.80% (target 0.5 to 2%)
leaf buffers of the spare flops       none                  83, 1,049 um2
utilization                           65.79%                66.71%
===================================== ===================== =========================

The standard cells grow by 18,311 um2, less than the spare cells alone, as the other cells of run 26 take
6,524 um2 less than those of run 24. The outline, the pins and their order are those of release 1.1. No spare
cell connects to a port, so the spares change nothing at the ports and the abstract gains no pin. The pins of
the final DEF of run 26 are identical to those of the release 1.1 layout. The 190 spare flops are clocked
registers of the trees, 160 on ``clk_vec``, 18 on ``clk_smp`` and 12 on ``clk_ahb``. The sign-off of run 26
gave 219.72 mW at the bench workload, 53.64 mW of it in the clock network, against 213.26 and 47.74 mW on
release 1.1 (run 24); the clocked spares and their leaves are part of that growth, which was not split
further. Run 26 tied both inputs of each spare ``xor2_2`` low; the flow ties B high since commit 3b352be
(run 27), which section 8.1 gives.

Run 33, the signed-off layout of release 1.2 (a clean clone of commit 56ff6c2), gave 1,318,607 um2 of
standard cells (66.71%), 218.88 mW at the bench workload by the sign-off, and mean insertions at ss of
3.342, 3.295 and 3.212 ns for ``clk_vec``, ``clk_smp`` and ``clk_ahb`` (release 1.1: 3.538, 3.544 and
3.499 ns), 1.247, 1.225 and 1.179 ns at ff (1.314, 1.310 and 1.283 ns). A chip tree balanced to release 1.1
must take up about 0.2 ns at ss and 0.1 ns at ff less; the timing models of the hand-off views give the
figures of the layout they come from. Its views passed their checks (abstract with 399 pins, both models
within 0.010 ns of flat timing, pin order); under the hand-off constraints its worst output, channel 0's
``cnv_dac_data[11]``, misses by 0.033 ns at ss (release 1.1: +0.038 ns), and its worst input keeps +0.150 ns
of hold at ff. Setup at ss is +0.124 ns and hold at ff +0.039 ns in the sign-off (release 1.1: +0.115 and
+0.046 ns).

8.10 Spare cells of this layout
-------------------------------

The layout of run 44 holds the 95 groups and 571 lattice sites of sections 8.1 and 8.3, 2,663 spare cells in
all (final DEF of run 44). The spare report of run 46 gives the spare cells 1.74% of the standard-cell area,
against the target of 0.5 to 2%, and finds every point of the rows within 148.7 um of the centre of a complete
group and within 49.1 um of the buffer of a complete lattice site, at the points that sections 8.1 and 8.3
give. After the first placement 79 groups took ``clk_vec``, 9 took ``clk_smp`` and 7 took ``clk_ahb`` (section
8.2), so the 190 spare flops are 158 on ``clk_vec``, 18 on ``clk_smp`` and 14 on ``clk_ahb``. Every group off
``clk_vec`` lies in the middle band. These groups are listed in the table below with the lower-left corner of
their reset flop on the die.

=============== ======= ======================== ======== ========
Group           Domain  Region                   x (um)   y (um)
=============== ======= ======================== ======== ========
``spare_g024``  clk_smp band, south row          403.4    764.3
``spare_g028``  clk_smp band, south row          1038.2   764.3
``spare_g031``  clk_smp band, south row          1512.5   764.3
``spare_g033``  clk_smp band, south row          1838.6   764.3
``spare_g041``  clk_smp band, middle row         397.4    897.6
``spare_g044``  clk_ahb band, middle row         886.4    897.6
``spare_g045``  clk_smp band, middle row         1032.2   897.6
``spare_g047``  clk_ahb band, middle row         1355.6   897.6
``spare_g048``  clk_smp band, middle row         1521.2   897.6
``spare_g050``  clk_smp band, middle row         1829.4   897.6
``spare_g059``  clk_ahb band, north row          569.0    1030.9
``spare_g061``  clk_ahb band, north row          878.1    1030.9
``spare_g064``  clk_ahb band, north row          1349.6   1030.9
``spare_g066``  clk_ahb band, north row          1673.0   1030.9
``spare_g069``  clk_ahb band, north row          2146.4   1030.9
``spare_g071``  clk_smp band, north row          2453.6   1030.9
=============== ======= ======================== ======== ========

Every group's flops hang on a leaf buffer of their own beside them, 95 leaves in all, of which 80 are
``clkbuf_4`` and 15 ``clkbuf_8``, since the tree stage also gives a leaf to spare flops that a root drives
directly. On these leaves the worst clock-pin transition is 0.0477 ns at tt, against the limit of 0.120 ns
(final stage of run 44). No spare flop stands on a scan chain (section 5).
