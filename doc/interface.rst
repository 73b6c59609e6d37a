=====================================
Tonale-MSS Interface Specification
=====================================

Tonale-MSS serves the mixed-signal channels of the tester ASIC, five in this block. Each channel turns event
words from the pattern sequencer into trigger positions in sample time, captures and averages ADC samples
into a capture buffer, and plays an interpolated waveform from a waveform buffer to its DAC. This document
gives what is seen at the ports and in the registers, in enough detail to verify the block from it. The
block's organization, floorplan and budgets are in the Tonale-MSS Design Plan.

1. Clocks, resets and modes
===========================

1.1 Clocks
----------

The block has three mutually asynchronous clocks. Every port is sampled or driven on the rising edge of the
clock listed for it in section 2.

======== ================== ========== =====================================================
Clock    Rate               Reset      Function
======== ================== ========== =====================================================
clk_vec  110 MHz (9.09 ns)  rst_vec_n  vector clock: events, trigger path, both datapaths
clk_smp  up to 100 MHz      rst_smp_n  sample clock: converter ports, sample index
clk_ahb  50 MHz (20 ns)     rst_ahb_n  fabric clock: AHB-Lite subordinate, configuration
======== ================== ========== =====================================================

The vector clock must be at least 10% faster than the sample clock. Every sample-clock cycle is one sample
time, whether or not the ADC marks its data valid.

1.2 Resets
----------

All resets are active low and take effect asynchronously. ``rst_vec_n`` and ``rst_smp_n`` are released
through a two-stage synchronizer per domain and one distribution register, so every channel leaves reset on
the same edge, three edges of its clock after the edge that first samples the reset port high.
``rst_ahb_n`` must be released synchronously to ``clk_ahb`` and acts directly on the fabric domain.

A reset of one domain clears that domain. It also clears the other domain's halves of the FIFOs that the two
share, on the other domain's own clock edges, from a synchronized level of the reset. The bus handshakes are
cleared only while both ``rst_vec_n`` and ``rst_ahb_n`` are low, so every status or buffer access that reaches
the vector domain is answered. The table below gives what a reset of one domain alone does.

=========== ============================================================================================
Reset alone Outcome
=========== ============================================================================================
rst_vec_n   Every vector-domain register returns to its reset value: the queue is emptied, captures and
            bursts stop, the channel is unaligned and FLAGS reads 0x10 (VEC_RESET). The capture and
            source FIFOs are cleared. ``vec_busy`` is high from the assertion of
            the reset until every channel is out of reset and holds its shadow configuration. The shadow
            configuration is reloaded from the configuration registers after every release. A status or
            buffer access that is pending when the reset is asserted gets either ERROR and has no effect,
            or OKAY and has its effect. A buffer write that the vector domain has already taken gets OKAY
            and is written, at the latest when the vector domain leaves reset, unless ``rst_ahb_n`` is also
            asserted before then. Every other status or buffer access that reaches the vector domain from
            the assertion until the fifth ``clk_vec`` edge after the edge that first samples ``rst_vec_n``
            high gets ERROR and has no effect. Configuration registers
            stay accessible. The buffers keep their contents. A record that the reset stops leaves its sums
            partly updated. The sample index keeps counting.
rst_smp_n   The sample index restarts at 0. The capture and source FIFOs are cleared, ADC samples are
            dropped and the DAC outputs the idle code with ``cnv_dac_valid`` low until the sample domain
            is out of reset and the source FIFO's two halves have cleared each other, a few cycles of
            each clock after the assertion. In the vector domain the queue is emptied (each entry counted in
            DROP_COUNT), a running capture or burst stops, the channel becomes unaligned and FLAGS.SMP_RESET
            is set. Triggers are then dropped (FLAGS.UNALIGNED_DROP) until the next accepted ALIGN.
rst_ahb_n   The configuration registers return to their reset values. A status or buffer access in progress
            is completed or dropped by the vector domain without a response, and the first status or buffer
            access after the release waits until it has been answered.
            The shadow configuration is reloaded once the fabric domain is out of reset, so the channels then
            use the reset values. Until the reload the channels keep the previous shadow configuration, and
            CFG_LOADED stays set. While ``rst_ahb_n`` is low the subordinate drives ``ahb_hreadyout`` high,
            ``ahb_hresp`` low and ``ahb_hrdata`` zero and accepts no transfer. The first transfer after the
            release is accepted in the first cycle.
=========== ============================================================================================

No port accepts a transfer while the logic behind it is in reset. The vector bus signals it with
``vec_busy``, the AHB-Lite port with ERROR responses (status and buffers) or by not being out of reset, and
the converter ports by dropping samples and sending the idle code.

1.3 Modes
---------

In functional mode ``scan_mode`` and ``scan_en`` are low. In scan shift mode the tester drives all three clock
ports from one 25 MHz clock, holds ``scan_mode`` high, which routes each raw reset port around its
synchronizer, and shifts the 16 scan chains from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en`` high.
In functional mode ``scan_out`` follows the last flop of its chain and carries no information.
``scan_mode`` only reroutes the resets, so a change of ``scan_mode`` while every reset port is high changes
no register and repeats no bus access.

2. Ports
========

Bus widths follow the parameter ``CHANNELS`` (5 in this block, accepted 4 to 7). Channel ``c`` uses bits
``16c+15:16c`` of the 16-bit-per-channel buses and bit ``c`` of the one-bit-per-channel buses.

2.1 Vector bus (west, clk_vec)
------------------------------

================ ====== ============= =========================================================================
Port             Dir    Width         Function
================ ====== ============= =========================================================================
vec_valid        in     1             the event word on ``vec_event`` is valid in this cycle
vec_event        in     16*CHANNELS   per channel ``{opcode[3:0], offset[11:0]}``
vec_busy         out    CHANNELS      the channel can take no more than the triggers already sent
vec_done         out    CHANNELS      one-cycle pulse when a trigger of the channel fires
================ ====== ============= =========================================================================

The event word is sampled on every rising edge of ``clk_vec`` at which ``vec_valid`` is high. Every channel
takes its own field of the same word in the same cycle. The edge offset is the trigger's position within the
vector, in units of 1/4096 of the vector period. The opcodes are listed below.

====== ============ ==========================================================================================
Opcode Name         Action
====== ============ ==========================================================================================
0x0    NOP          none
0x1    ALIGN        loads the phase from the sample index (section 3.2); the offset is ignored
0x2    CAPTURE_NEW  capture trigger, first pass: the record overwrites the sums
0x3    CAPTURE_ADD  capture trigger, later pass: the record adds to the sums
0x4    SOURCE       source trigger: plays one burst of the waveform
0x5-F  reserved     ignored
====== ============ ==========================================================================================

``vec_busy[c]`` is a registered output. It is high while channel ``c`` holds three or more triggers, counted
from the west input register through the queue (capture and source opcodes only), so that fewer than six of
the eight queue entries are free, and from reset assertion until every channel is out of reset with its
shadow configuration loaded. A sequencer that stops sending triggers to a channel no later than two cycles
after ``vec_busy`` rises never loses one. An event word presented while the channel is in reset is ignored
and not counted.

``vec_done[c]`` is high for exactly one cycle when a trigger fires: for a capture, in the cycle after the
first sample of the record is taken; for a source trigger, after the first word of the burst is written into
the source FIFO. For a source trigger whose event is sampled at edge ``E``, a testbench that samples
``vec_done`` on every rising edge sees it high first at edge ``E + L + 1``, where ``L`` is the latency of
section 3.6.

2.2 Converter interface (east, clk_smp)
---------------------------------------

================ ====== ============= =========================================================================
Port             Dir    Width         Function
================ ====== ============= =========================================================================
cnv_adc_data     in     16*CHANNELS   ADC sample, two's complement
cnv_adc_valid    in     CHANNELS      the ADC sample of this cycle is valid
cnv_dac_data     out    16*CHANNELS   DAC point, two's complement; 0x0000 when idle
cnv_dac_valid    out    CHANNELS      ``cnv_dac_data`` carries a waveform point
================ ====== ============= =========================================================================

Each channel counts sample cycles with a 16-bit sample index, which wraps. The first rising edge of
``clk_smp`` at which the channel's sample domain is out of reset (the fourth edge that samples ``rst_smp_n``
high) samples the ADC ports as sample 0, and every later edge samples the next index. The DAC outputs are
registered. The point stamped with index ``n`` is driven from the edge that samples ADC sample ``n`` until
the next edge. In every other cycle the DAC outputs are 0x0000 with ``cnv_dac_valid`` low.

2.3 AHB-Lite subordinate (north, clk_ahb)
-----------------------------------------

The port is an AHB-Lite subordinate with a 32-bit data bus and a 16-bit address. ``ahb_hready`` is the bus's
global ready and is used to qualify the address phase and to end the data phase. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored.

================ ====== ====== ==========================================================================
Port             Dir    Width  Function
================ ====== ====== ==========================================================================
ahb_hsel         in     1      subordinate select
ahb_haddr        in     16     byte address
ahb_htrans       in     2      transfer type; NONSEQ and SEQ are transfers, IDLE and BUSY are not
ahb_hwrite       in     1      write transfer
ahb_hsize        in     3      transfer size; only word (0b010) is supported
ahb_hburst       in     3      ignored
ahb_hprot        in     4      ignored
ahb_hmastlock    in     1      ignored
ahb_hwdata       in     32     write data, in the data phase
ahb_hready       in     1      global ready
ahb_hrdata       out    32     read data; zero when no read completes
ahb_hreadyout    out    1      low to insert a wait state
ahb_hresp        out    1      ERROR when high
================ ====== ====== ==========================================================================

A transfer is accepted when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at a rising edge.
Its data phase follows. A configuration write takes effect at the end of its data phase, so a read in the
next transfer returns the new value. The response to each target is given below.

================================= ============= ==================================================================
Target                            Wait states   Response
================================= ============= ==================================================================
configuration register            0             OKAY
ID slot word                      0             OKAY, writes ignored
unimplemented offset of 0x0000    0             OKAY, reads zero, writes ignored
to 0x03FF in a channel slot, or
of 0xE000 to 0xE3FF
status register                   2 to 16       OKAY; ERROR or OKAY as section 1.2 gives while the vector
                                                domain is or goes into reset
capture or waveform buffer word   2 to 16       OKAY; ERROR or OKAY as section 1.2 gives while the vector
                                                domain is or goes into reset
unmapped address or slot,         1             ERROR
size other than a word
================================= ============= ==================================================================

The wait-state bounds for status and buffers hold at the nominal clock rates, also while records update the
capture sums and bursts wait to play. ERROR is the two-cycle response: in the first cycle ``ahb_hreadyout`` is low and ``ahb_hresp`` high, in the second both are high. A
write that ends in ERROR changes nothing. ``ahb_hrdata`` is zero in every cycle in which no read data phase
completes with OKAY.

2.4 Test (south)
----------------

============ ====== ====== ==============================================================
Port         Dir    Width  Function
============ ====== ====== ==============================================================
scan_mode    in     1      test mode: raw reset ports bypass their synchronizers
scan_en      in     1      shift enable; also enables every clock gate
scan_in      in     16     chain inputs
scan_out     out    16     chain outputs; no meaning in functional mode
============ ====== ====== ==============================================================

3. Channel operation
====================

3.1 Sample index and capture stream
-----------------------------------

Every sample cycle, the sample domain writes ``{adc_valid, index, sample}`` into the capture FIFO. The vector
domain reads one word per cycle whenever the FIFO is not empty, so the FIFO cannot fill while the vector clock
is the faster. The index of the newest word read is the channel's view of the current sample time. The
index is known once a word has been read after the last reset of either domain.

3.2 Phase and ALIGN
-------------------

The phase is a 48-bit number in 16.32 format, in sample times modulo 65,536 samples. Each event word sampled
at edge ``E`` is given a phase ``P(E)``, and ``P(E+1) = P(E) + RATIO`` modulo 2^48, where ``RATIO`` is the
shadow copy of the RATIO registers (samples per vector cycle). An accepted ALIGN sampled at edge ``A`` sets
``P(A) = (I + LEAD) * 2^32``, where ``I`` is one more than the index of the newest word read from the capture
FIFO when the ALIGN is decoded and ``LEAD`` is the shadow LEAD register. ``I`` is recorded in ALIGN_INDEX.
The sample at the ALIGN event is the newest ADC sample taken at or before edge ``A``, and ``N`` is its index.
Because the index reaches the vector domain through the capture FIFO, ``I`` is ``N - 1`` or ``N`` at every
clock ratio that section 1.1 allows.
A zero-offset source trigger whose target does not lie inside an earlier burst is never late when ``LEAD`` is
at least ``SRC_MIN_LEAD + 6`` samples, where ``SRC_MIN_LEAD`` is 14.

ALIGN is accepted only while the shadow configuration is loaded and the sample index is known. Otherwise it is
dropped, FLAGS.ALIGN_REJECT is set and the channel stays as it was. An accepted ALIGN makes the channel aligned.
Triggers that are already queued keep their positions, a burst that is being written or waits in the source
path goes on, and the end of the previous burst is kept (section 3.5).

3.3 Trigger position and queue
------------------------------

A capture or source event sampled at edge ``E`` with edge offset ``F`` gets the position

    ``POS = P(E) + floor(F * RATIO / 4096)``  modulo 2^48.

Its target index is ``S = ceil(POS)``, that is ``POS[47:32]`` plus one when ``POS[31:0]`` is not zero, modulo
2^16. The residual logged when it fires is ``R = (S * 2^32 - POS) mod 2^32``. Index comparisons are made modulo
2^16: index ``i`` is at or after ``S`` when ``(i - S) mod 2^16`` is below 32,768. Only the end of the previous
source burst is placed by its exact distance instead (section 3.5).

A trigger is dropped and counted in DROP_COUNT when the channel is not aligned (FLAGS.UNALIGNED_DROP) or when
the eight-entry queue is full at the time it would be written (FLAGS.QUEUE_DROP). Otherwise it is queued with
its position and kind. The queue is served in order. The capture path takes the head when it is a capture
trigger and no capture waits in it. A capture that waits behind the armed or running one counts as a queue
entry until it is armed. The armed capture is not a queue entry. The source path takes the head when it is a
source trigger and no burst is being written, and a source trigger that waits in the source path for the
burst ahead of it counts as a queue entry until its burst starts. A trigger behind a head that waits for its
path waits too.

3.4 Capture
-----------

A capture trigger taken from the queue arms the capture path with its target index ``S``. The record starts
with the first word read from the capture FIFO whose index is at or after ``S``. The trigger fires then: its
start index (that word's index), residual and kind are logged in LAST_FIRE and RESIDUAL, and it is late when
the start index is not ``S``, which sets FLAGS.LATE. The record takes ``N = CAP_LEN + 1`` consecutive words.
The word with index ``start + a`` updates sum ``a`` of the capture buffer (``a`` from 0 to ``N - 1``) with the
contribution

    ``x = sat16(floor(sample * GAIN / 2^14) + OFFSET)`` when the word's ADC valid bit is set, else 0,

where ``sample`` and ``OFFSET`` are signed 16-bit, ``GAIN`` is unsigned 16-bit (0x4000 is unity) and
``sat16`` clamps to the range -32,768 to 32,767. CAPTURE_NEW writes ``sum[a] = x`` and CAPTURE_ADD writes
``sum[a] = sum[a] + x`` modulo 2^32, with ``x`` sign-extended to 32 bits. Each finished record increments
CAP_COUNT. A capture that waits behind a record is armed with that record's last word, so it can start on
the next word. The capture path takes one sample every vector cycle without stalling. An update of a sum that is
still being written back is forwarded, so consecutive records that touch the same sum add correctly.

3.5 Source burst
----------------

A source trigger taken from the queue starts a burst of ``N = SRC_LEN + 1`` words. The first word is stamped
with the index ``B``, the latest of:

- the target index ``S``,
- the end of the previous burst, which is the index after its last word, while it is kept,
- the floor, which is the newest index read from the capture FIFO plus ``SRC_MIN_LEAD`` (14).

The candidates are ordered by their distance beyond the floor. The target is placed by the modulo rule of
section 3.3, so it lies from 32,767 samples before to 32,768 samples after the floor. The end of the previous
burst is placed at its exact distance, which can exceed 32,767 samples. From the start of the burst the end is
kept as that distance, and every new index read from the capture FIFO reduces it by one. It is forgotten once
the newest index reaches it and at a reset of either domain. An ALIGN keeps it.

The trigger fires when the source path takes it. It is late when ``B`` is not ``S``. Its start index ``B``,
residual and kind are logged as for a capture, and ``vec_done`` follows the write of the first word (section
2.1). When a capture and a source trigger fire in the same cycle, the capture is logged first. The source path
takes at most one source trigger every two vector cycles, so sourcing every sample needs bursts of at least two
words.

Word ``k`` of the burst (``k`` from 0 to ``N - 1``) carries the index ``B + k`` and the point

    ``A = SRC_START + k * SRC_STEP`` modulo 2^26 (10.16 format, in points),
    ``i = A[25:16]``, ``f = A[15:0]``,
    ``point = p[i] + floor(f * (p[(i + 1) mod 1024] - p[i]) / 2^16)``,

where ``p[j]`` is point ``j`` of the waveform buffer (section 4.3) taken as signed 16-bit. The burst writes one
word per vector cycle while the source FIFO has room and stalls while it is full. Each finished burst
increments SRC_COUNT.

The DAC side plays the head word of the source FIFO at the sample whose index it carries (section 2.2). A head
word whose index has passed is dropped, which sets FLAGS.DAC_LATE. A word stamped as above reaches the DAC
side in time whenever the clocks keep the ratio of section 1.1. A head word whose index lies ahead waits, and
the DAC outputs the idle code until then.

3.6 Fixed latency
-----------------

When the source path is idle and the source FIFO has room, the first word of a burst is written a fixed 12
``clk_vec`` cycles after its event, independent of the edge offset and of the sample clock. The latency ``L``
counts the cycles from the one in which the event is presented at the ports to the edge that writes the word,
so an event sampled at edge ``E`` is written at edge ``E + L - 1``. The specification's limit is 14 cycles.

4. Bus map and registers
========================

4.1 Map
-------

Each channel ``c`` occupies the 8 KiB slot at ``c * 0x2000``. The slot at 0xE000 holds the block
identification. The map of a channel slot follows.

================= ==================== =====================================================================
Offset            Region               Access
================= ==================== =====================================================================
0x0000 to 0x00FF  configuration        zero-wait, fabric domain
0x0100 to 0x01FF  status               0x0100 to 0x011F through the bridge, wait states
0x0200 to 0x03FF  unimplemented        reads zero, writes ignored
0x0400 to 0x07FF  unmapped             ERROR
0x0800 to 0x0FFF  capture buffer       512 words, through the bridge, wait states
0x1000 to 0x17FF  waveform buffer      512 words, through the bridge, wait states
0x1800 to 0x1FFF  unmapped             ERROR
================= ==================== =====================================================================

Every slot at or above ``CHANNELS`` other than the ID slot gets ERROR. In the ID slot, 0xE000 reads the block
ID 0x4D535301, 0xE004 reads ``CHANNELS``, the rest of 0xE000 to 0xE3FF reads zero and 0xE400 to 0xFFFF gets
ERROR. Unimplemented offsets inside the configuration and status regions read zero and ignore writes.

4.2 Configuration registers
---------------------------

The configuration registers are read and written without wait states in the fabric domain. After every write
and every release of the vector or fabric reset, the whole set is copied to a shadow set in the vector domain
through a request and acknowledge handshake. The copy is atomic and is complete within 12 ``clk_ahb`` cycles
plus 6 ``clk_vec`` cycles of the write. Software should change SRC_* and CAP_LEN only while no capture or burst
uses them. A burst takes SRC_START, SRC_STEP and SRC_LEN from the shadow set when the source path takes its
trigger, so a later change acts on later bursts only. Bits that are not listed read zero.

=============== ======== ====== =========== ===============================================================
Register        Offset   Bits   Reset       Function
=============== ======== ====== =========== ===============================================================
RATIO_FRAC      0x000    31:0   0x00000000  RATIO[31:0], fraction of samples per vector cycle
RATIO_INT       0x004    15:0   0x0000      RATIO[47:32], whole samples per vector cycle
LEAD            0x008    15:0   0x0000      samples added to the index at ALIGN
GAIN            0x00C    15:0   0x4000      capture gain, unsigned 2.14
OFFSET          0x010    15:0   0x0000      capture offset, signed
CAP_LEN         0x014    8:0    0x1FF       capture record length minus one
SRC_START       0x018    25:0   0x0000000   first point address, 10.16
SRC_STEP        0x01C    16:0   0x10000     point step per sample, 1.16, below 2.0
SRC_LEN         0x020    15:0   0x03FF      burst length minus one
=============== ======== ====== =========== ===============================================================

4.3 Buffers
-----------

The capture buffer holds 512 sums of 32 bits (word ``a`` at offset ``0x0800 + 4a``). The waveform buffer holds
1,024 points of 16 bits as 512 words (word ``w`` at offset ``0x1000 + 4w``), point ``2w`` in bits 15:0 and point
``2w + 1`` in bits 31:16. Both are read and written by the bus a word at a time, in any state of the channel.
The buffers are not cleared by any reset.

Bus accesses and datapath accesses can meet on one word. The outcome is defined as follows.

================================================ ===========================================================
Meeting                                          Outcome
================================================ ===========================================================
bus read of a sum whose update is in flight      returns the updated sum
bus write of a sum whose update is in flight     written after that update; the sum holds the bus value,
                                                 and a later update adds to it
bus write of a sum and a record word that        the record word's update goes first, then the bus write
updates it arriving in the same cycle
bus access to the capture buffer while the       enters the averager in a cycle without a record word; at
averager runs                                    100 MHz samples at least one cycle in eleven has none
bus write of a waveform word that the source     held one cycle; the source reads the old word
path reads in the same cycle
bus write of a waveform word during a burst      the burst reads the old or the new word, depending on
                                                 timing; software should write only while no burst runs
================================================ ===========================================================

4.4 Status registers
--------------------

The status registers lie in the vector domain and are reached through the bridge.

=============== ======== ====== =========== ===============================================================
Register        Offset   Bits   Reset       Function
=============== ======== ====== =========== ===============================================================
STATUS          0x100    0      0           ALIGNED
                         1      0           CAPTURE_ACTIVE, a capture is armed or recording
                         2      0           SOURCE_ACTIVE, the source path holds a burst that
                                            has addresses left to issue
                         3      0           CFG_LOADED, the shadow configuration is loaded
                         7:4    0           QUEUE_COUNT, triggers in the queue
FLAGS           0x104    6:0    0x10        sticky flags, write 1 to clear (table below)
DROP_COUNT      0x108    15:0   0           dropped triggers, saturating; a write clears it
RESIDUAL        0x10C    31:0   0           residual ``R`` of the last trigger that fired
LAST_FIRE       0x110    15:0   0           start index of the last trigger that fired
                         16     0           it was late
                         18:17  0           its kind: 0 CAPTURE_NEW, 1 CAPTURE_ADD, 2 SOURCE
ALIGN_INDEX     0x114    15:0   0           ``I`` of the last accepted ALIGN
                         16     0           an ALIGN was accepted since the last vector reset
CAP_COUNT       0x118    15:0   0           capture records finished, wraps
SRC_COUNT       0x11C    15:0   0           bursts finished, wraps
=============== ======== ====== =========== ===============================================================

The FLAGS bits are listed below. Each is set by its event and cleared by writing 1 to it.

==== =============== =========================================================================
Bit  Name            Set when
==== =============== =========================================================================
0    QUEUE_DROP      a trigger found the queue full
1    UNALIGNED_DROP  a trigger arrived while the channel was not aligned
2    LATE            a trigger fired after its target index
3    SMP_RESET       the sample domain was reset (the channel became unaligned), also set when
                     the sample domain is still in reset as the vector domain leaves reset
                     (FLAGS 0x18)
4    VEC_RESET       set by the vector reset itself
5    ALIGN_REJECT    an ALIGN arrived before the configuration or sample index was ready
6    DAC_LATE        the DAC side dropped a word whose index had passed
==== =============== =========================================================================

DAC_LATE is kept in the sample domain and seen through a synchronizer, so a clear takes effect within four
``clk_smp`` cycles. DROP_COUNT counts the triggers dropped at the queue, those dropped while unaligned and the
queue entries flushed by a sample-domain reset. A capture that is armed but has not fired when the sample
domain is reset is abandoned without being counted. Writes to the other status registers are ignored.
