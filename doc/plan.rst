==========================
Tonale-MSS Design Plan
==========================

Tonale-MSS is the mixed-signal digitizer and source synchronizer of the tester ASIC. It is one flat block,
``tonale_mss``, on sky130hd with the product's restricted cell list, clocked by a 110 MHz vector clock. Each
of its channels decodes events from the pattern sequencer into trigger positions in sample time, captures and
averages ADC samples into a capture buffer and plays an interpolated waveform to its DAC. Two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros serve each channel. The behaviour at the ports and registers is
given in the Tonale-MSS Interface Specification. This plan gives the organization, the clocking, the
floorplan, the budgets and the spare cells, with the main sizes and margins derived.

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
``clk_smp`` on the east edge and ``clk_ahb`` on the north edge. Each runs on a trunk from its pin to the die
centre and is distributed from there to every gap between the macro columns (section 2.4). Every SRAM port
clock is gated by its select and hangs on the register tree. Most ``clk_smp`` registers lie in the east band,
where the sample-domain halves of the FIFOs and the converter registers are placed, and ``clk_ahb`` spans the
channels.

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

Every reset is asserted asynchronously at its synchronizers and released on two edges of the destination
clock. The table below gives, for each reset, where it acts at once and how each domain's logic sees it on its
own edges.

============ ================================= =====================================================================
Reset        Acts at once on                   Seen on the clock edges of each domain
============ ================================= =====================================================================
rst_vec_n    every vector-domain register and  the sample halves of both FIFOs and the DAC side take the sample-domain
             the sample halves of both FIFOs   copy and are read only by logic reset with it. The bridge and the
             and the DAC side (sample-domain   shadow copy take the level through a two-stage synchronizer in the
             copy)                             vector domain (bridge) and in the fabric domain (shadow dirty flag).
                                               The bridge reads the buffers' answers from registers of the link
                                               reset and confirms each against its level for three cycles
rst_smp_n    every sample-domain register but  the capture FIFO's write pointer only stops, its vector half reads on,
             the FIFO pointers, and the write  and the trigger path ignores the words while ``smp_reset_active``, the
             pointer copy that the source      two-stage synchronized level that also aborts the burst and flushes
             FIFO's vector half sends to the   the queue, is high. The source FIFO's read pointer stops, its vector
             sample domain                     half clears on that level and stays clear until the sample half has
                                               zeroed the read pointer in answer. The DAC clear toggle is reset with
                                               the sample half that reads it
rst_ahb_n    every fabric-domain register      it is released from a clk_ahb register and timed as a clk_ahb input.
                                               The bridge and shadow toggles are not cleared by it
both low     the toggles and synchronizers of  a third synchronizer pair per domain releases them, so the two halves
             the bridge and the shadow copy    of each handshake are always cleared together
============ ================================= =====================================================================

Two reset races are closed by the structure rather than by timing. A pointer that a sample reset cleared at
once would reach the vector domain through its own two-stage synchronizer, and where the assertion falls near
a ``clk_vec`` edge it can arrive one edge before ``smp_reset_active``, so the vector half would read a slot of
the previous lap. The sample halves' pointers are therefore never moved by the sample reset. They are held in
Gray code alone, so an enable that falls at the assertion changes one bit and the pointer takes its old or its
next value, and the capture FIFO's write half writes the free slot in every cycle with room, so a late enable
publishes a complete word. The source FIFO's two halves then clear each other by a handshake of synchronized
levels: the vector half clears on ``smp_reset_active``, the sample half zeroes its read pointer once it sees
that clear and drops its stale flag one edge later, and the vector half leaves the clear only when it has seen
both the flag low and the read pointer at zero. No step depends on the clock ratio or the reset's length.

The buffers' answers to the bridge had the other race. An assertion of ``rst_vec_n`` just before the edge
that writes a bus word can stop the port access while a register of another reset still takes the answer.
The averager and the source address unit give their answers from registers of the link reset, so the
bridge never samples a level that the assertion changes between edges, and the grants and port selects also
need a register that ``rst_vec_n`` clears, so no port is selected during the reset and no select rises between
edges. The answer register can still load the answer of a stopped access, since its input falls at the
assertion. The bridge's reset level rises within three edges of the assertion, and the bridge confirms each
answer for three cycles. A read that the level overtakes then is withdrawn with ERROR. A write that it
overtakes may or may not have been made, so once the vector domain is out of reset the bridge reads the word
back and writes it again only when it differs, and every write is made once.

2.3 Resets
----------

``rst_vec_n`` and ``rst_smp_n`` are released through one synchronizer per domain at the top and one
distribution register for each channel, so all channels leave reset on the same edge. ``rst_ahb_n`` is
released synchronously by the fabric and acts directly, and is timed for recovery and removal, so the first
transfer after the release is taken. The crossings of the resets are listed in section 2.2. In scan mode
each synchronizer passes its raw reset port.

2.4 Clock trees
---------------

Every clock is distributed the same way. Its pin drives a trunk to the die centre, the centre drives a tap at
each of the four inner gaps between the macro columns, in the band between the SRAM rows, and each tap drives
the roots of the registers of its part of the gap: the band on either side of the gap, or the strip of the
gap north or south of the band. Registers in the strips between the outer macro columns and the core edge
form parts of their own, whose roots stand among them and whose taps reach them along the band, since the
nearest gap lies across an SRAM. The tree builder builds the tree below each root, without the mode that
skews leaves for the data paths. The clock gates of a part hang on roots of their own and drive their
registers themselves. Delay cells ahead of the early branches
then bring the branches of all three clocks to one mean arrival, and the leaf buffers are sized to trim what
is left.

The pins stay where release 1.0 put them. ``clk_vec`` enters on the west edge and ``clk_smp`` on the east
edge, both at 905.42 um, on the track nearest the middle of the band, so each trunk runs straight along the
band for 1357 um. ``clk_ahb`` enters on the north edge at 1114.81 um, in the stretch between capture
columns 1 and 2, and its trunk runs down that gap to the band and 243 um east, 1148 um in all. A pin nearer
the centre would not save a stage, because a trunk stage reaches 700 um and each trunk needs two either way.

2.4.1 Insertion floor
~~~~~~~~~~~~~~~~~~~~~

The floor follows from the stages that a clock must pass and the delay of each at ss_100C_1v60. Every stage
above the region trees is a ``clkbuf_16``, the strongest clock buffer that the cell list keeps. The slow
Liberty gives it 0.24 ns at no load, 1.1 ns/pF of load, an output transition of 0.04 ns plus 1.4 ns/pF, and
7.5 fF of input capacitance. The nets above the leaves are routed on met3 and met4. The kit's technology LEF
gives these layers 0.086 and 0.076 fF/um to the substrate at minimum width, and the kit's worst-case
extraction rules give about 0.25 fF/um with neighbouring wires (trunk nets of run 20). A stage that drives 700 um
into one buffer thus sees about 0.18 pF, for 0.46 to 0.51 ns with the transition of the stage before, and a
transition of 0.30 ns, against the 0.5 ns limit of the constraints. The wire's own delay at 0.19 ohm/um is
12 to 13 ps.

The table below gives each stage on the way from ``clk_vec``'s pin to its farthest registers, with the
Liberty delay for its load at the transition that the stage before it gives, and the delay that the tree
stage read with estimated wires (run 19).

=========================== ============== =================================== ============ ============
Stage                       Length (um)    Load                                Liberty (ns) Tree (ns)
=========================== ============== =================================== ============ ============
pin wire                    10             the first trunk buffer              --           0.05
trunk buffer at the pin     680            wire and one trunk buffer           0.46         0.37
trunk buffer half-way       680            wire and two centre buffers         0.51         0.46
centre, one a tap position  270 to 830     wire and the taps of one gap        0.58         0.52
tap                         300 to 900 box wire and one to seven roots         0.44 to 0.65 0.45 to 0.55
root                        below 300      wire and the builder's second level 0.50         0.30 to 0.53
level above the leaves      --             five to ten leaf buffers            0.41         0.3 to 0.4
leaf                        --             about 20 registers                  0.38         0.3 to 0.4
=========================== ============== =================================== ============ ============

The stages up to the taps take about 2.0 ns and those up to the roots' outputs 2.5 to 2.8 ns, and none of
them can go. One trunk stage over the 1357 um to
the centre would see 0.35 pF and a transition of 0.55 ns, over the limit. The taps are needed because the
centre cannot reach the registers of four gaps on one net within the limit, and the roots because the parts
of a gap lie up to 900 um apart. The taps of a gap stand at one point of the band, fed by a centre buffer of
their own (release 1.2): with one centre buffer a side, a centre net carried the taps of two gaps, up to 15
inputs over 850 um. A part's roots are shared among tap buffers at that point so that no tap net's box, the
tap included, spans more than 900 um; the gate roots of a part can lie at both ends of the die, and such a
tap read 0.515 and 0.564 ns at ss on run 27. A root that lies farther from its tap than the box allows gets
a tap of its own, whose box then still spans the way from the tap position to that root: on run 30 four
tap nets of ``clk_vec`` spanned 930 to 1,356 um, and none of their pins exceeded the slew limit. The tree
builder moves clock gates towards what they drive, so after the build a gate root's loads that an SRAM now
parts from the root along their row move to a root beside them on a tap of their own: on run 38 the port-1
gate of channel 4's waveform buffer had moved from the gap west of that SRAM to the core edge east of it,
and its root net of 1,831 um round the SRAM read 0.65 ns at ss. Every root is still
two buffers below the centre. The Liberty and tree columns above are
those of run 19, before this split.

The levels below a root follow from its register count. A leaf ``clkbuf_16`` that keeps the builder's
transition of 0.20 ns at ss drives about 0.11 pF, some 25 registers with their wire, and each level above the
leaves fans out eight to ten ways. ``clk_vec`` has 13,953 rising-edge registers and 65 clock gates, ``clk_smp``
3,209 registers, and ``clk_ahb`` 2,103 registers, 839 of them behind 97 clock gates. The parts hold from 13
registers (``clk_ahb``, north of gap 3) to 3,117 (``clk_vec``, band at gap 0, where the vector input
registers lie). A root of 1,000 registers needs 40 leaves and two levels above them. One of 3,000 needs a
third, so parts over 1,000 registers are halved across their longer side until they fit. The builder puts a
first buffer of its own beside each root, which drives nothing else, so the root takes over its loads and
that stage goes as well.

A clock gate stands where a leaf buffer would, one level above its registers. The slow Liberty gives
``sdlclkp_4`` 0.44 ns into 20 fF and 0.54 ns into 50 fF, against about 0.30 ns for a leaf buffer. Most gates
hold ten or so registers, but the builder puts two levels below each, and above the gates of a wide part up
to three more, so that gated registers arrived up to 0.6 ns after the free ones. The gates of a part are
therefore split into groups of at most 12 within 700 um, each on a root that drives them unbuffered. A gate
with at most 16 registers within 60 fF of load drives them itself, up to 90 fF through a single
``clkbuf_16``, and takes the ``_4`` size of its kind, since synthesis sized it for one load. The floor is
thus 2.5 to 2.8 ns to the roots' outputs and about 0.8 ns below them, 3.3 to 3.6 ns at ss_100C_1v60, and
1.4 to 1.55 ns at ff_n40C_1v95.

2.4.2 Stages of release 1.0 that are gone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 reached the registers of ``clk_vec`` through 16 to 19 cells and those of ``clk_ahb`` through 22
to 23, 6.29 and 6.33 ns at ss_100C_1v60. Three causes account for most of the difference.

- The trunk had a buffer every 450 um, so the 1357 um to the centre took three stages, and a two-level H of
  the same buffers followed to quadrant centres that lie inside the SRAM rows, far from most registers. A
  buffer every 700 um keeps the transition within the limit, and the taps stand in the band, among the
  registers.
- Every tree net was cut every 300 um, which put a repeater of about 0.3 ns on each longer net and four to six
  stages on the way to the far registers. The new trees cut a net at 600 um, and the distribution nets are
  not cut at all.
- The ``clk_smp`` and ``clk_ahb`` trees were padded at their roots by about twenty buffers, up to the mean
  insertion of ``clk_vec``. Their distribution now has the same stages as that of ``clk_vec``, with buffers
  of its own, and meets its mean through delay cells at the branches.

2.4.3 Balance between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode one tester clock drives all three clock pins, so every path between domains is timed for hold
there. The scan flops' hold checks carry no scan-enable condition, so this applies to the FIFO words and
handshake payloads as much as to the chains. On the release placement, shift timing reaches about 4,000
functional crossing endpoints: 515 from ``clk_vec`` to ``clk_smp``, 219 from ``clk_vec`` to ``clk_ahb``,
1,191 from ``clk_smp`` to ``clk_vec`` and 2,078 from ``clk_ahb`` to ``clk_vec`` (run 19). Both options were
built on that placement with the trees of section 2.4.1 before their balance. With ``clk_smp`` and
``clk_ahb`` unbalanced, 0.3 to 1.3 ns earlier than ``clk_vec``, shift hold at ff_n40C_1v95 read -0.419 ns
before repair and the tree stage's hold repair took 1,007 buffers. With the three clocks balanced at their
roots it took 304. The clocks are therefore balanced to one mean arrival within 0.15 ns. The lockup flops at the
chain crossings (``dfrtn``, clocked on the falling edge) and the shift hold check with skewed clock pins stay
as in release 1.0. That check times the crossing scan paths with 0.5 ns between the three clock pins, the
limit that the integration notes give the chip. Shift timing of the functional crossings assumes no skew
between the pins. On the release 1.1 layout (runs 23 and 24) the 3,359 register-to-register crossing endpoints
outside the chains keep +0.046 ns of hold at ff_n40C_1v95 with the pins together, the worst into
synchronizer first stages; with one pin 0.5 ns late, 1,571 of them miss, by up to 0.454 ns (crossing-hold
report). While ``scan_en`` is high the scan flops take their scan data, so shift itself holds at 0.5 ns, but
a capture cycle that pulses more than one domain on one tester edge makes these paths live. The integration
notes therefore give the chip 0.5 ns for shift and the layout's 0.046 ns for such capture cycles, or a test
program that captures one domain at a time. Hold repair of the crossings for 0.5 ns, about 0.45 ns at the
worst endpoints at ff, was not done in release 1.1.

Balancing works on branches. A branch is the tree below one load of a root, split again at its head while it
holds more than 300 registers, and the registers that a root or a buffer drives directly form a branch of
their own. Each round times the trees with estimated wires at ss_100C_1v60 and puts a delay cell ahead of
every branch whose mean arrival lies more than 0.16 ns before the target. The cells are ``clkdlybuf4s50_1``,
``clkdlybuf4s25_1``, ``clkdlybuf4s15_1``, ``clkbuf_1`` and ``clkbuf_2``, which give 1.00, 0.69, 0.54, 0.41 and
0.31 ns into 20 fF at ss. The target is the latest branch's mean in the first round less that tolerance,
since no branch can be made earlier. Then each leaf buffer takes the size among ``clkbuf_4``, ``clkbuf_8``
and ``clkbuf_16`` whose delay, by a linear fit of the slow Liberty to its estimated load, brings its
registers closest to the target within a transition of 0.25 ns. That bound is at ss and on estimated wires;
the specification's 150 ps at every clock pin holds at tt, so the routed repair times the clock pins at tt
before its timing rounds and sizes up, or buffers, each driver whose pins exceed 95% of it (design review
DR-41).

2.4.4 Targets and variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are held to the targets below, read at the rising-edge flip-flops of each clock on the routed
layout. Clock gates and SRAM clock pins are left out, since the gates are clocked early on purpose. The
sign-off times every SRAM and gate-enable path with the routed clocks, so the read budget of section 4 is
checked there.

=================================================== ============= =============
Target                                              ss_100C_1v60  ff_n40C_1v95
=================================================== ============= =============
mean insertion of each clock                        4.0 ns        --
skew of each clock                                  0.30 ns       0.15 ns
mean insertion of ``clk_smp`` and ``clk_ahb``,      0.15 ns       0.15 ns
difference to that of ``clk_vec``
=================================================== ============= =============

The skew target is the 0.3 ns that the budgets of section 4 allow.

With the 5% late and 5% early derates, a path whose launch and capture clocks part at a point of the tree
loses, for setup at ss_100C_1v60, a tenth of the insertion below that point. Registers in different halves
of the die part at the trunk's half-way buffer, about 0.9 ns after the pin, in trees whose registers are
reached at about 3.4 ns, so such a path loses about 0.25 ns (0.42 ns in release 1.0). Registers of one part
lose about 0.1 ns. For hold at ff_n40C_1v95 the same path loses about 0.1 ns of a 1.4 ns tree. Paths between
clocks share no buffer, so in shift mode they lose a tenth of the whole insertion, about 0.14 ns for hold at
ff_n40C_1v95 (0.23 ns in release 1.0).

2.4.5 The chip's clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget of section 4 counts from the mean arrival of its clock at the block's registers. The port
constraints find that mean when they are read, from the routed trees of the same layout, and take the
register nearest it as the reference of every port delay. The hand-off constraints write that mean as a
number, midway between the reference register's early and late arrival. The chip's clock tree must therefore deliver the
block's clock pins that much earlier than the chip registers that talk to the block. The new trees lower
that arrival from 6.2 to 6.3 ns to between 3.3 ns and the 4.0 ns target at ss_100C_1v60, and from about
2.25 ns to about 1.3 to 1.55 ns at ff_n40C_1v95, so a chip tree balanced to release 1.0 must be balanced
again, and the difference between the corners that the chip's tree has to absorb falls from 4.0 ns to about
2.0 ns. The integration notes give the figures of each released layout.

2.4.6 Scan enable
~~~~~~~~~~~~~~~~~

``scan_en`` is held constant in both modes and neither mode times it, but the tester must let it settle
after the last shift edge before the capture edge. Its distribution runs from the south pin at 1088.13 um to
19,877 scan flops through up to 29 levels of buffers (run 46). The tester changes it up to a quarter of the 40
ns shift period after a shift edge at the block's mean clock arrival, and each scan-enable pin must settle by
the next edge less its setup and the 0.27 ns uncertainty, which leaves about 29 ns. The worst arrival at
ss_100C_1v60 is checked against that bound on every routed layout, and the integration notes give the
figure.

3. Memories
===========

Each channel has a capture buffer and a waveform buffer, both ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.5 um). Both ports run on ``clk_vec``, each behind its own clock gate enabled by the port's select,
so an idle port draws no clock power. The capture buffer reads sums on port 1 and writes them back on port 0.
A bus access to a sum enters the averager in a cycle without a record word and passes its stages as an update
does, a read with a zero addend and a write with its data as the base. The forwarding thus orders it against
the updates of that sum, and a write reaches port 0 from the write stage. The waveform buffer serves the
source path on port 1 and the bus on port 0. Port 0 also reads, once at the start of a burst, the word below an
odd first point. The source path keeps the upper half of that word with its held read data, so the bus waits
at most for that one read and never for the burst to move. The macro gives no result for a write and a read of
one word on its two ports in one cycle, so its users hold such an access back, and the wrapper carries an
assertion that it never happens. Read data appears about 0.5 ns after the falling edge, so every read port
feeds a register directly. The macro has a typical Liberty only, so its instances carry a 10% derate and every
figure that rests on it is an estimate.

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
The source path stamps no word earlier than 14 samples after the newest index it has seen, and no burst earlier
than the index after the previous burst. The coincidence unit keeps that index until the newest index reaches
it, also across an ALIGN, because words of the previous burst may still wait in the source FIFO. It compares
the end with the registered newest index, and the floor of 14 samples hides the cycle that this costs. A word
needs up to 13 samples from the queue to the DAC side at 100 MHz, depending on the phase between the clocks, so
14 leaves one sample of margin (run 02 in the run records). The next burst follows the last address of the
previous one without a gap, because each burst start would otherwise cost about six of the roughly seven spare
cycles that a 64-sample burst leaves at 110 MHz against 100 MHz.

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

7. Spare cells
==============

From release 1.2 the base layers carry spare cells, so that a fix found after the masks are made can be
wired in metal and vias alone. Spare groups of 13 cells hold the gates and flip-flops that the common fixes
need, and every point of the standard-cell region lies within 150 um of one. A finer lattice of single spare
buffers, each with a spare diode beside it, lets a fix take a signal from a base net close to where that net
runs. Every spare input other than a flop's clock is tied to a tie cell, that of its own group or lattice
site or, at a lean lattice site, that of a full site nearby (section 7.3). Every spare output is left open.
The spare cells are placed and fixed before global placement, so that the placer, the clock tree and the
repair stages work round them and never move, size or buffer them. Every spare instance name begins with
``spare_``, followed by ``gNNN_`` in group NNN and ``lNNN_`` at lattice site NNN, and the flow, the checks
and a fix find the spare cells by that prefix.

Figures marked as measured at placement come from the spares stage of the development layout on the
release 1.1 floorplan, the reach among them from the project's spare report (``scripts/spare_report.py``)
on its placement. Distances that follow from the floorplan and the flow's rules are marked as planned. The
final figures of the release run will replace the measured ones.

7.1 Spare groups
----------------

A group holds a term of a decode or a compare, an inversion, a select, a qualifying enable, a buffer, and a
register for one more bit of state that can reset to either value. Its cells are given in the table below,
with their widths from the kit's LEF. Every cell is 2.72 um tall.

============================== ============ =============================================== ==========
Instance                       Cell         Inputs                                          Width (um)
============================== ============ =============================================== ==========
``spare_gNNN_tie``             ``conb_1``   none (LO drives ``spare_gNNN_lo``, HI drives    1.38
                                            ``spare_gNNN_hi``)
``spare_gNNN_nand2_0``, ``_1`` ``nand2_4``  A, B low                                        2 x 4.14
``spare_gNNN_inv_0``, ``_1``   ``inv_4``    A low                                           2 x 2.30
``spare_gNNN_nor2``            ``nor2_2``   A, B low                                        2.30
``spare_gNNN_a21oi``           ``a21oi_2``  A1, A2, B1 low                                  3.22
``spare_gNNN_o21ai``           ``o21ai_2``  A1, A2, B1 low                                  3.22
``spare_gNNN_mux2``            ``mux2_4``   A0, A1, S low                                   5.52
``spare_gNNN_xor2``            ``xor2_2``   A low, B high (section 7.8)                     5.98
``spare_gNNN_buf``             ``buf_8``    A low                                           5.52
``spare_gNNN_flop_reset``      ``sdfrtp_4`` D, SCD, SCE low, RESET_B high, CLK on the clock 12.88
                                            of the group's domain
``spare_gNNN_flop_set``        ``sdfstp_2`` D, SCD, SCE low, SET_B high, CLK on the clock   12.88
                                            of the group's domain
group                          13 cells                                                     65.78
============================== ============ =============================================== ==========

A group covers 178.92 um2. The tie cell keeps a free site (0.46 um) on each side for the kit's npc.2 rule,
so a group takes 66.70 um of row. Its cells abut in four lines, one in each of four adjacent placement rows,
given in the table below from the bottom up.

==== ========================================================================== ==========
Line Cells                                                                      Width (um)
==== ========================================================================== ==========
1    ``nand2_0``, free site, ``tie``, free site, ``flop_reset``                 19.32
2    ``flop_set``, ``buf``                                                      18.40
3    ``nand2_1``, ``inv_0``, ``inv_1``, ``nor2``, ``a21oi``                     14.26
4    ``o21ai``, ``mux2``, ``xor2``                                              14.72
==== ========================================================================== ==========

Each line is placed on the free sites nearest to the group's point (section 7.4). The widest, at 19.32 um,
fits the narrowest region, the 44.62 um outer channel.

7.2 Drive and reach
-------------------

A spare output drives a new net of met2 and met3. The reach of a cell is the longest such net, with one 5 fF
pin at its far end, that its output drives within the 0.5 ns transition limit of the constraints at
ss_100C_1v60. The wire is taken at 0.25 fF/um, the worst-case extraction figure with neighbouring wires of
section 2.4.1, so 300 um and a pin make 80 fF. The load at the limit is interpolated in the slow Liberty's
transition tables on the worst arc and edge of the output. The input transition is taken at the 0.5 ns limit
itself, so that the reach holds for any legal input. At 0.2 ns the loads are at most 4.6% higher.

The table below gives every drive of the group's kinds that the restricted cell list keeps, and the use of
each as a spare. It is generated by ``scripts/spare_reach.py``.

.. include:: spare_reach.inc.rst
   :start-after: .. table: spare drives
   :end-before: .. table: tap drivers

The gates and the reset flop that drive a fix's sinks directly reach 398 um (``nand2_4``) to 439 um
(``inv_4``), more than twice the 150 um between a group and the farthest point that it serves. The set flop
(``sdfstp_2``) reaches 237 um, and the ``buf_8`` 781 um. The series-stack gates reach 73 to 83 um at ``_2``
and 132 to 164 um at ``_4``, so all but ``nor2_4`` would fall short of 150 um even at ``_4``. They are
therefore kept at the smaller ``_2`` and drive only inside their group or through its ``buf_8``.

7.3 Buffer lattice
------------------

A fix also taps base nets, whose drivers a metal-only change cannot size. Each branch adds its wire and the
pin at its end to the driver's load, so a tap is taken into the nearest lattice buffer, whose ``buf_4``
input adds 2.41 fF, and that buffer drives the fix's net onward. A lattice site comes in two forms. A full
site holds a diode, a tie cell and the buffer, and a lean site holds the diode and the buffer only. Their
cells are given in the table below.

======================= ============ ================================================== ==========
Instance                Cell         Inputs                                             Width (um)
======================= ============ ================================================== ==========
``spare_lNNN_diode``    ``diode_2``  DIODE open, for an antenna fix                     0.92
``spare_lNNN_tie``      ``conb_1``   none (LO drives ``spare_lNNN_lo``), full site only 1.38
``spare_lNNN_buf``      ``buf_4``    A low, on ``spare_lNNN_lo`` at a full site and on  2.76
                                     a full site's low net at a lean one
full site               3 cells                                                         5.98
lean site               2 cells                                                         3.68
======================= ============ ================================================== ==========

The cells of a full site abut in one row as diode, free site, tie, free site and buffer, and cover
13.76 um2 in 5.98 um of row, while a lean site covers 10.01 um2 in 3.68 um. The buffer of a lean site takes the low net of the nearest full site within 100 um (Manhattan) whose tie cell
serves only its own buffer so far, so that a lattice tie serves at most two buffers. Where no such site is
near, the site is a full one. Either line is ordered so that its buffer stands at the end nearer the
region's side edge, and is placed so that the buffer's centre lands on the lattice point. A site on a side
edge thus keeps its buffer on the edge and the rest of its line inside the region.

The branch that a driver allows is the load that it drives within the 0.5 ns limit, less its median load in
release 1.1 and the ``buf_4`` pin, at 0.25 fF/um. The table below gives it for the drivers of the control,
decode, compare and state nets that fixes are likely to tap (``nand2_1``, ``nor2_1``, ``inv_1``,
``a21oi_1``, ``o21ai_1``, ``sdfxtp_1`` and ``sdfrtp_1``, since the list keeps no ``o21ai_0``) and for the
ten commonest logic drivers of the final netlist of release 1.1. Clock cells and tie cells are left out. The
drivers are the instances of each master whose output is connected, and the median load is taken over
their nets, as the extracted wire capacitance at the slow corner plus the input capacitance of the sinks
(run 24). The input transition is again 0.5 ns.

.. include:: spare_reach.inc.rst
   :start-after: .. table: tap drivers

The drivers fall into two classes. Those without a series stack (the flops, ``nand2_1``, ``inv_1``,
``mux2_1``, ``buf_1`` and ``buf_2``) allow branches of 64 um (``buf_1``) to 147 um. The single-drive
series-stack gates (``xnor2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1`` and ``nor2_1``) drive only 11.7 to
15.3 fF within the limit and allow 25 to 35 um. Among them are the compare gates, and they drive 24,073
nets. Laid out by the rules of section 7.4, a lattice of 25 um reach would need about 2,060 sites and,
with at best half of them lean, about 24,500 um2. With the groups the spare cells would then take 3.1% of
the placed cells' area, spares included, against the limit of 2% on the spare area. That limit allows no
lattice finer than about 42 um. The lattice reach is therefore 50 um, which every driver without a series
stack takes with at least 14 um to spare at its median load. A tap on a net of a single-drive series-stack
gate is taken where the net passes within that gate's branch of a lattice site. In the middle band each
site serves about 4,430 um2, so 28% of the band lies within 25 um of a site and 55% within 35 um
(planned). Where the net passes no such site, the fix rebuilds the term from the gate's inputs with the
spare gate of the same kind in a group.

Sites in a checkerboard, with a spacing 2a along the rows, a row spacing q and alternate rows offset by a,
leave no point farther than (a + q)/2 from a site. In open ground a = q = r gives the reach r with
2r\ :sup:`2` per site, which is 5,000 um2 at 50 um. Each region puts rows on both of its edges, and the
narrow ones close up their rows, so they need more sites than their area alone would give (section 7.4).

7.4 Placement
-------------

The groups and the lattice are placed region by region, since one die-wide grid would leave gap strips
without a column. The flow takes every run of adjacent placement rows of equal extent as a region. The
regions of the release 1.1 floorplan are given in the table below.

================= ===== ================================================ ===================== =========
Region            Count x (um)                                           y (um)                Area (um2)
================= ===== ================================================ ===================== =========
middle band       1     10.12 to 2704.34                                 704.48 to 1104.32     1,077,257
gap strips        8     481.62 to 599.38, 1026.26 to 1143.56,            10.88 to 704.48 and   653,429
                        1570.44 to 1688.20, 2115.08 to 2232.38           1104.32 to 1800.64
outer channels    4     10.12 to 54.74, 2659.26 to 2704.34               10.88 to 704.48 and   124,676
                                                                         1104.32 to 1800.64
total             13                                                                           1,855,362
================= ===== ================================================ ===================== =========

Each group and lattice site is laid out on a point of its region and then placed on the nearest free
sites, at most 40 um along the row from the point, and the stage fails if a unit finds no room. The points
are therefore laid out for a design reach R that is 2 um short of the target, to leave room for that move:
148 um for the groups and 48 um for the lattice.

The groups stand at the centres of a grid of nx by ny equal cells over the region. In a region w wide and h
tall, no point is farther than w/(2nx) + h/(2ny) from a centre, and the flow takes the grid with the fewest
cells for which that is at most R. The grids are given in the table below.

=============== ============================================================= ========== =================
Region          Grid (planned)                                                Groups     Farthest (um,
                                                                              (measured) planned)
=============== ============================================================= ========== =================
middle band     17 by 3, groups 158.48 um apart along the band and 133.28 um  51         79.24 + 66.64
                across, half that from the band's ends and edges                         = 145.88
gap strip       1 by 4 on the strip's centre line, groups 173.40 to 174.08 um 4 a strip, 58.88 + 87.04
                apart, half that from the strip's ends                        32         = 145.92
outer channel   1 by 3 on the channel's centre line, groups 231.20 to 232.11  3 a        22.54 + 116.05
                um apart, half that from the channel's ends                   channel,   = 138.59
                                                                              12
total                                                                         95         145.92
=============== ============================================================= ========== =================

Measured at placement, the farthest point of the rows from the centre of a complete group is 148.7 um
away, within the target of 150 um. It lies on the band's north edge, between two groups of the top row
that were moved about 3 um outward to free sites, more than the 2 um margin.

The lattice of a region has rows on its bottom and top edges and evenly between them. In alternate rows
there are sites on both side edges with m - 1 between, and then m sites offset by half a spacing, so the
half spacing is a = w/(2m). For each m the flow takes ceil(h/(2R - a)) row spacings, which gives the row
spacing q and keeps (a + q)/2 (section 7.3) within R. A region narrower than 2R may instead take a single
column on its centre line, with ceil(h/(2R - w)) sites q apart and half that from its ends, which leaves
w/2 + q/2. The flow takes whichever needs the fewest sites. The result is given in the table below.

=============== ============================================================= ========== =================
Region          Arrangement (planned)                                         Sites      Farthest (um,
                                                                              (measured) planned)
=============== ============================================================= ========== =================
middle band     ten rows 44.43 um apart, on both edges, with 28 and 27 sites  275        (49.89 + 44.43)/2
                99.79 um apart in turn (m = 27)                                          = 47.16
gap strip       20 rows 36.51 to 36.65 um apart, with a site on each side     30 a       (58.88 + 36.65)/2
                edge of the strip and one on its centre line in turn (m = 1)  strip, 240 = 47.76
outer channel   one column on the channel's centre line, 14 sites 49.54 to    14 a       22.54 + 24.87
                49.74 um apart, half that from the channel's ends             channel,   = 47.41
                                                                              56
total                                                                         571        47.76
=============== ============================================================= ========== =================

The counts do not merge the sites where two regions meet. Measured at placement, the farthest point of the
rows from the buffer of a complete lattice site is 49.1 um away, in a gap strip, within the target of
50 um.

7.5 Count and area
------------------

The spare cells measured at placement and their area are given in the table below.

============== ============= ======= =============== ==================
Unit           Count         Cells   Area each (um2) Area (um2)
============== ============= ======= =============== ==================
group          95            1,235   178.92          16,998
full site      286           858     13.76           3,936
lean site      285           570     10.01           2,853
total          666           2,663                   23,787
============== ============= ======= =============== ==================

With the 1,300,387 um2 of placed cells of release 1.1 (run 24), the spare cells take 1.80% of the
1,324,174 um2 of both together, inside the limit of 0.5 to 2%. They are 2,752 um2 below its top, which
leaves room for about 200 more full lattice sites. Over the 1,976,622 um2 of core outside the SRAMs they add
1.20 points of utilization, from 65.79% to 66.99%. The 381 tie cells also keep 762 free sites (953 um2)
empty.

The spare report on the placement itself reads 2.09%, against the 1,136,874 um2 of cells placed at that
stage, spares included, which lack the clock tree and the repair's cells. The target is judged on the final
layout.

7.6 Clocks of the spare flops
-----------------------------

Each group's two flops are clocked by the domain of the registers around them. After the first placement
the flow takes, for each group, the clock that most of the 24 registers nearest to it have, and joins both
flops to that clock before the tree is built. Measured at placement, 71 groups took ``clk_vec``, 15
``clk_smp`` and 9 ``clk_ahb``. The integration notes list each group's domain. A change of domain is not a
metal-only fix.

The flops are clocked in the base because the sign-off's constrained check needs a clean check_setup, and
check_setup reports every register whose clock pin is constant. A fix may also move a sink, with its
branch, onto the leaf of a spare flop, which adds about 40 fF to that leaf. At tt the typical Liberty gives
an output transition slope of 0.93 to 0.97 ns/pF for ``clkbuf_16``, about 1.6 ns/pF for ``clkbuf_8`` and
about 2.8 ns/pF for ``clkbuf_4``, so 40 fF adds 37 to 39 ps, 64 ps and 112 ps. A leaf that carries spare
flops must therefore keep its clock-pin transition at tt within the specification's 150 ps less what 40 fF
adds on its buffer, which is 110 ps on a ``clkbuf_16`` and 85 ps on a ``clkbuf_8``. A leaf shared with
some 20 registers seldom keeps that, so the clock tree stage gives the two flops of each group a
``clkbuf_8`` leaf of their own beside them, fed from the net that feeds the leaf the tree builder gave
them, so that they arrive with that leaf's registers. The tree stage's leaf balance then sizes it like any
leaf, and on the release layout (run 26) 68 stayed ``clkbuf_8`` and 15 became ``clkbuf_4``, which take a
moved sink of about 40 fF before 150 ps at tt, with no margin. Where the builder already gave the flops a
net of their own (the 12 groups of the outer channels, on 8 ``clkbuf_16`` leaves), they keep it. Such a light leaf drives the two clock pins (4.4 fF) and a short wire, about 35 ps
at tt, and takes a moved sink with 40 fF of branch within 100 ps. The tree stage sizes these leaves to
``spare_leaf_slew_tt`` (0.110 ns) at tt, and the final stage checks every clock pin on a leaf of spare flops
against 0.120 ns at tt on the routed layout.

7.7 Scan
--------

The spare flops stay off the 16 chains, which keep their lengths and balance. Their SCE and SCD are tied
low, the scan stitching leaves out every instance with the ``spare_`` prefix, and the chain coverage check
leaves them out of its count and fails if one stands on a chain. A fix that puts a spare flop on a chain
writes its own chain order.

7.8 Fixes
---------

A fix builds its logic from the nearest complete group, which lies within 150 um of any point. The
group's ``nand2_4``, ``inv_4`` and ``mux2_4`` and its flops drive the fix's sinks directly, while its
series-stack gates drive through its ``buf_8``. A base net is tapped by a branch of at most 50 um to the
nearest lattice buffer (section 7.3), and that buffer, which reaches 435 um, drives the signal to the group.
A rerouted net that breaks the antenna rule takes the ``diode_2`` of the lattice site nearest the gate that
it fails at, since a metal-only change can add no diode.

A metal-only change rewrites the masks of ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``,
``via3`` and ``met4``. The base layers, ``li1``, ``via4`` and the ``met5`` grid stay as released. Most
pins of the spare cells are on ``li1`` and are reached through ``mcon``. A few are on ``met1`` inside the
cell (RESET_B of ``sdfrtp_4``, SET_B and SCE of ``sdfstp_2``, B of ``xor2_2``) and are reached on ``met1``
directly. The B bar of ``xor2_2`` runs over the ``li1`` of A, so the two are tied to different nets: on one
net the router placed A's contact beside B's and broke the ``mcon`` spacing in 17 groups (run 26). The
router lays no wire on ``li1`` (none on the release 1.1 layout, run 24), so ``li1`` needs no change.
