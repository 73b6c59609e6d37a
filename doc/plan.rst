==========================
Tonale-MSS Design Plan
==========================

Tonale-MSS is the mixed-signal digitizer and source synchronizer of the tester ASIC. It is one flat block,
``tonale_mss``, on sky130hd with the product's restricted cell list, clocked by a 110 MHz vector clock. Each
of its channels decodes events from the pattern sequencer into trigger positions in sample time, captures and
averages ADC samples into a capture buffer and plays an interpolated waveform to its DAC. Two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros serve each channel. The behaviour at the ports and registers is
given in the Tonale-MSS Interface Specification. This plan gives the organization, the clocking, the
floorplan and the budgets, with the main sizes and margins derived.

1. Organization
===============

1.1 Data flow
-------------

Events enter on the west edge through the west input register and one distribution register per channel.
In the channel the event decoder, the phase accumulator and the trigger position unit turn an event into a
48-bit position in sample time, which waits in the coincidence unit's eight-entry queue. Samples enter on the
east edge, take their sample index in the sample domain and cross to the vector domain through the capture
FIFO. The correction stage and the averager then add them into the capture buffer. The source address
generator reads the waveform buffer, the interpolator computes each point, and the source FIFO carries the
stamped points back to the DAC side on the east edge. Configuration lives in the fabric domain on the north
edge and is copied into the vector domain. Status and buffers are reached through a bridge.

1.2 Units
---------

Every channel holds the units below. The estimates are the plan's, for the restricted cell list before scan.
The measured counts of the first synthesis are kept in the run records.

========================== ======== ============================================================ ========
Unit                       Domain   Function                                                     Cells
========================== ======== ============================================================ ========
event decoder              vec      registers opcode and edge offset                             150
phase accumulator          vec      48-bit 16.32 phase, one-cycle parallel-prefix add            1,200
trigger position           vec      12 x 48 multiply in two stages with the phase row            3,500
coincidence unit           vec      eight-entry queue, capture arming, source stamping           1,800
capture FIFO               smp, vec 16 x 33 bits with Gray pointers, sample index counter        1,500
correction                 vec      gain, offset and saturation, two stages                      1,800
averager                   vec      read-modify-write of 32-bit sums with forwarding             900
source address generator   vec      10.16 point address, one read a sample                       700
interpolator               vec      linear interpolation, two stages                             1,600
source FIFO and DAC side   vec, smp 16 x 32 bits, playing by index                               1,500
registers and bus bridge   ahb, vec configuration, shadow copy, status, bridge                   1,500
SRAM wrappers              vec      gated port clocks, read data registers                       300
========================== ======== ============================================================ ========

The top adds the vector-bus input and distribution registers, the AHB-Lite decoder and error responder and
the reset synchronizers with their distribution, about 1,500 cells.

2. Clocking and resets
======================

2.1 Clocks
----------

The three clocks are mutually asynchronous and enter with their interface: ``clk_vec`` on the west edge,
``clk_smp`` on the east edge and ``clk_ahb`` on the north edge. ``clk_vec`` runs on a trunk from the west edge
to the die centre and a balanced tree from there. Every SRAM port clock is gated by its select and hangs on
the register tree. ``clk_smp`` stays mostly in the east column, where the sample-domain halves of the FIFOs
and the converter registers are placed. ``clk_ahb`` spans the channels.

2.2 Crossings
-------------

Every crossing uses one of four structures, each behind a wrapper.

================================ ======================= =========================================================
Structure                        Between                 Form
================================ ======================= =========================================================
capture FIFO, source FIFO        smp and vec             Gray pointers through two-stage synchronizers, data read
                                                         from write-domain storage qualified by the pointers
bus bridge                       ahb and vec             toggle request and acknowledge, payload held until
                                                         acknowledged
shadow configuration copy        ahb and vec             the same toggle handshake with a held payload
reset synchronizers              every domain            asynchronous assertion, two-stage release
================================ ======================= =========================================================

The DAC-side late flag and its clear are single bits through two-stage synchronizers.

2.3 Resets
----------

``rst_vec_n`` and ``rst_smp_n`` are released through one synchronizer per domain at the top and one
distribution register for each channel, so all channels leave reset on the same edge. ``rst_ahb_n`` is
released synchronously by the fabric and acts directly, and is timed for recovery and removal, so the first
transfer after the release is taken. Each domain also has a synchronized copy of the other domains' resets,
which clears its half of every shared FIFO and handshake. In scan mode each synchronizer passes its raw reset
port.

2.4 Clock trees
---------------

The ``clk_vec`` trunk runs from the west port to the die centre in buffers about 450 um apart. From the
centre a two-level H of the same buffers reaches the four quadrant centres, and each quadrant buffer drives
the registers of its quadrant, from which the tree builder builds and balances the tree. Every tree has a
buffer at least every 300 um, and the router keeps the clock nets above the leaf level on met3 and met4, so
that detours round the crowded macro gaps do not add skew after the tree is built. The tree builder is not
allowed to copy gates of the clock network: left to itself it copied the centre buffer eleven times over the
die, on one 2.8 mm net whose slew was twice the limit (run 16). In shift mode one tester clock drives all three clock
ports, so every path between domains is timed for hold there. The ``clk_smp`` and ``clk_ahb`` trees therefore
get a chain of buffers at their roots that brings their mean insertion delay to that of ``clk_vec``. This
costs about twenty buffers and saves hold padding on several thousand shift paths. Functional timing between
domains ignores clock latency, and every port budget counts from its own clock's mean arrival, so the
functional mode does not see the added delay.

The trees are held to the targets below, read at the rising-edge flip-flops of each clock. Clock gates and
SRAM clock pins are left out, since the gates are clocked early on purpose.

=================================================== ============= =============
Target                                              ss_100C_1v60  ff_n40C_1v95
=================================================== ============= =============
skew of each clock                                  0.30 ns       0.15 ns
mean insertion of ``clk_smp`` and ``clk_ahb``,      0.15 ns       0.15 ns
difference to that of ``clk_vec``
=================================================== ============= =============

The skew target is the 0.3 ns that the budgets of section 4 allow.

The insertion delay is long because of the die. The farthest register lies about 3.6 mm of Manhattan
distance from the ``clk_vec`` port, which at one buffer every 300 um takes at least twelve stages, and the
trees of the other clocks are padded to the same mean. Its cost is on-chip variation. With the 5% late and
5% early derates, a path whose launch and capture clocks part at a point of the tree loses, for setup at
ss_100C_1v60, a tenth of the insertion below that point. Registers in different halves of the die part at
the centre buffer, which the clock leaves about 2.1 ns after the port, in a tree whose registers are reached
at 6.3 ns on average (run 17, routed), so such a path loses about 0.42 ns, and two registers under one leaf
buffer lose almost nothing. For hold at ff_n40C_1v95 the same path loses about 0.15 ns of a 2.3 ns tree.
Paths between ``clk_vec`` and ``clk_smp`` or ``clk_ahb`` share no part of a tree. In the functional mode they
are bounded with ``-ignore_clock_latency`` and do not see it, but in shift mode they lose a tenth of the
whole insertion, about 0.23 ns for hold at ff_n40C_1v95, which the hold repair pays in buffers.

For the chip, the port budgets of section 4 count from the mean arrival of each clock at the block's
registers, about 6.3 ns after the port at ss_100C_1v60 and 2.3 ns at ff_n40C_1v95 (run 17, routed). The
chip's clock tree must deliver the block's clock ports that much earlier than the registers that talk to the
block, and the difference between the corners (4.0 ns) is the block's, not the chip's, so a chip tree
balanced at one corner is off by part of it at the other. The chip's own variation on that early branch counts as well, 5%
of it on each side. A tree with less insertion was built and routed globally for comparison (run 17 record);
the kept tree gave the better setup margin that met the skew targets.

3. Memories
===========

Each channel has a capture buffer and a waveform buffer, both ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.5 um). Both ports run on ``clk_vec``, each behind its own clock gate enabled by the port's select,
so an idle port draws no clock power. The capture buffer reads sums on port 1 and writes them back on port 0,
and the bus uses whichever port the averager leaves free. The waveform buffer serves the source path on port 1
and the bus on port 0. The macro gives no result for a write and a read of one word on its two ports in one
cycle, so its users hold such an access back, and the wrapper carries an assertion that it never happens.
Read data appears about 0.5 ns after the falling edge, so every read port feeds a register directly. The
macro has a typical Liberty only, so its instances carry a 10% derate and every figure that rests on it is an
estimate.

4. Timing budgets
=================

The budgets below are derived at ss_100C_1v60 with the specification's setup uncertainty of 0.27 ns and 5%
on-chip variation. The slow Liberty gives ``sdfrtp_1`` 0.67 to 0.81 ns clock-to-output and up to 0.69 ns
setup, and ``sdfxtp_1`` 0.63 to 0.79 ns and up to 0.46 ns.

======================== ======== =========================================================================
Path                     Budget   Derivation
======================== ======== =========================================================================
clk_vec register to      6.5 ns   9.09 ns less 0.27 ns uncertainty, about 0.3 ns skew, 1.3 ns register
register                          overhead and 5% variation; synthesis aims at 6.0 ns
phase accumulator loop   3.3 ns   48-bit parallel-prefix adder of two- and three-input cells
SRAM read to register    2.7 ns   data at about 5.13 ns (falling edge plus 0.53 ns access, derated 10%)
vector bus input         2.92 ns  9.09 - 5.9 - 0.27 ns to the first register, which stands within 150 um
                                  of its pin
vector bus output        2.92 ns  the same, from a register on the west edge
converter ports          5.73 ns  10.0 - 4.0 - 0.27 ns
AHB-Lite ports           9.73 ns  20.0 - 10.0 - 0.27 ns
======================== ======== =========================================================================

Datapath registers have no reset, so they use ``sdfxtp`` after scan insertion, which has the lower overhead.

5. Fixed latency
================

The latency from a zero-offset source event to the first source FIFO write is fixed by the pipeline below.
It does not depend on sample arrivals.

========================================================= ========
Stage                                                     Cycles
========================================================= ========
west input register, distribution register                2
decode with phase read and multiply stage 1               1
multiply stage 2 with the phase row                       1
final add                                                 1
queue write, taken by an idle source path                 1
address generation                                        1
SRAM access and read data register                        2
interpolation                                             2
source FIFO write                                         1
total (limit 14)                                          12
========================================================= ========

The source path writes ahead of the DAC. The DAC side plays each word on the sample whose index it carries.
``LEAD`` covers the time from the phase read to the word reaching the DAC side, at least 20 samples at 100 MHz.
The source path stamps no word earlier than 14 samples after the newest index it has seen. A word needs up to
13 samples from the queue to the DAC side at 100 MHz, depending on the phase between the clocks, so 14 leaves
one sample of margin (run 02 in the run records). The next burst follows the last address of the previous one
without a gap, because each burst start would otherwise cost about six of the roughly seven spare cycles that
a 64-sample burst leaves at 110 MHz against 100 MHz.

6. Floorplan
============

6.1 Outline
-----------

The outline was fixed at the RTL freeze from the synthesized netlist of that RTL. Utilization is the
standard-cell area, scan flops included, over the core area less the SRAM area, and starts at 56%. The
derivation is given in the table below.

============================================ ==========================
Quantity                                     Value
============================================ ==========================
standard cells of the frozen netlist         985,206 um2
growth of the swap to scan flops (19,265)    120,860 um2
standard cells with scan                     1,106,066 um2
free core at 56%                             1,975,118 um2
ten SRAMs                                    2,845,385 um2
core                                         4,820,503 um2
core, snapped to sites and rows at 3:2       2694.22 x 1789.76 um
die, with a 10 um margin                     2714.46 x 1811.52 um
die area                                     4.917 mm2 (7 mm2 allotted)
aspect                                       1.498
============================================ ==========================

6.2 Macros and channels
-----------------------

The five-channel core is narrower than three rows of four unrotated macros (2.87 mm), so the SRAMs stand
turned in two rows along the north and south edges, one column for each channel. The capture buffer is in the
north row and the waveform buffer in the south row, and the channel's logic lies in the band between the rows
and in the gaps beside its column. The port-1 control edge faces the core edge. Port-0 data never faces the
west or east core edge, so with an odd number of channels the last column turns its port-0 data west. The
outer columns keep a 50 um channel to the core edge for the port-1 read data that faces it. Channels under
80 um wide, the outer ones included, carry a soft placement blockage, which keeps general logic out and leaves
the room to the read-data buffers. Each macro top edge lies 0.8 um above a multiple of 6.9 um, which keeps
its pins on the routing grid.

6.3 Pins
--------

The vector bus and ``clk_vec`` are on the west edge, the converter ports and ``clk_smp`` on the east edge,
the AHB-Lite ports and ``clk_ahb`` on the north edge, and the scan ports on the south edge. Signal pins use
met2 on the north and south edges and met3 on the west and east edges. The pin order file
``constraints/tonale_mss_pins.txt`` gives the layer of each edge and the centre of every signal pin along its
edge, and it is part of the hand-off. The pins stage places each port at its position and stops on a port
that the file does not list, a listed port that the design lacks, and a position off its edge, off the track
grid or closer than the spacing below. The floorplan check writes the placed pins out in the same format and
holds them to the file.

Every pin lies on a routing track of its layer, at least two tracks from its neighbour and at least 30 um
from a die corner. The ports of a group are exactly two tracks apart (1.36 um on met3, 0.92 um on met2), and
the groups on the west and east edges are eight tracks apart. No pin stands on a stretch of edge covered by a
macro, with its 5 um halo, that lies within 30 um of the edge. The pins are 0.80 x 0.30 um on met3 and
0.14 x 0.49 um on met2.

The macro rows leave the west and east edges free of macros only beside the middle band, from 702.7 to
1106.7 um, and the vector input registers, the sample-domain FIFO halves and the converter registers lie in
that band along their edges. All west and east pins therefore stand in the band. The clock port of each of
these edges is on the track nearest the die centre (905.42 um), so the ``clk_vec`` trunk runs straight east
to the centre. The channels follow in order from south to north, channels 0 and 1 below the clock group and
channels 2 to 4 above it. A channel's west group holds its event field from bit 0 to bit 15 (offset, then
opcode), then ``vec_busy`` and ``vec_done``. Its east group holds ``cnv_adc_valid``, the ADC bits, the DAC
bits and ``cnv_dac_valid``, so the input and output registers of one channel stay together.

The capture buffers stand 16.7 um from the north edge, so that edge is open only in the four stretches of
118 um between the capture columns and in two short ones at the corners. The AHB-Lite front end is one unit
serving all channels, so its ports take the two stretches nearest the die centre, the inputs west of
column 2 and the outputs east of it, each group centred in its stretch. The control signals and the clock
lie at the inner ends of the two groups and the data buses at the outer ends. The south edge has the same
stretches between the waveform columns, and each takes four scan chains in order from west to east, with
``scan_in[k]`` beside ``scan_out[k]``. ``scan_en`` and ``scan_mode`` follow chain 7 in the second stretch,
one of the two nearest the die centre, since their nets reach every channel.

The groups and the stretches of edge that they use are given in the table below, from south to north on the
west and east edges and from west to east on the north and south edges.

====== ===== ===================== ===================== =================================================
Edge   Layer Stretch (um)          Group (um)            Ports in order
====== ===== ===================== ===================== =================================================
west   met3  702.7 to 1106.7       846.94 to 870.06      channel 0: ``vec_event[15:0]``, ``vec_busy[0]``,
                                                         ``vec_done[0]``
west   met3                        875.50 to 898.62      channel 1
west   met3                        904.06 to 906.78      ``rst_vec_n``, ``clk_vec``, ``vec_valid``
west   met3                        912.22 to 992.46      channels 2 to 4, 28.56 um apart
east   met3  702.7 to 1106.7       803.42 to 848.30      channel 0: ``cnv_adc_valid[0]``,
                                                         ``cnv_adc_data[15:0]``, ``cnv_dac_data[15:0]``,
                                                         ``cnv_dac_valid[0]``
east   met3                        853.74 to 898.62      channel 1
east   met3                        904.06 to 905.42      ``rst_smp_n``, ``clk_smp``
east   met3                        910.86 to 1056.38     channels 2 to 4, 50.32 um apart
north  met2  1025.94 to 1143.62    1055.01 to 1114.81    ``ahb_hwdata``, ``ahb_haddr``, ``ahb_hsel``,
                                                         ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                                                         ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``,
                                                         ``ahb_hready``, ``rst_ahb_n``, ``clk_ahb``
north  met2  1570.12 to 1688.26    1613.91 to 1644.27    ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
south  met2  481.30 to 599.44      537.05 to 543.49      chains 0 to 3
south  met2  1025.94 to 1143.62    1080.77 to 1089.05    chains 4 to 7, ``scan_en``, ``scan_mode``
south  met2  1570.12 to 1688.26    1625.87 to 1632.31    chains 8 to 11
south  met2  2114.76 to 2232.44    2170.51 to 2176.95    chains 12 to 15
====== ===== ===================== ===================== =================================================

Buses run from bit 0 upward in every group. The positions hold for the outline and macro placement of
sections 6.1 and 6.2, and a change to either needs a new pin order file.

