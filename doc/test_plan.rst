===========================
Tonale-MSS Testbench Plan
===========================

The self-checking testbench drives ``tonale_mss`` at its ports alone, from the Tonale-MSS Interface
Specification and the reference model of each channel. A sequencer model sends event words and obeys
``vec_busy`` through one register, ADC sources feed a pseudo-random stream to every channel, an AHB-Lite
manager reaches the registers and buffers, and another subordinate on the same bus can hold the global ready
low. Every sent event is replayed through the model, which predicts the DAC output sample by sample, the
capture sums and the status registers. The bench runs at the specified clocks (``clk_vec`` 9.09 ns,
``clk_smp`` 10 ns, ``clk_ahb`` 20 ns) unless a run sets ``+smp_ns``, and ends on ``BENCH PASS`` or on the
list of its failures.

1. Tests
========

Each run of the bench is selected by its plusargs. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Plusargs
     - Exercises
     - Checks
   * - ``+test=workload``
     - 24 averaging records of 64 words and 24 bursts of 64 words on every channel, at random edge offsets,
       sustained at 110 and 100 MHz
     - every DAC point and every sum against the model, status, ``vec_done`` count, throughput
       (``FIGURE throughput_pct``, must be 100)
   * - ``+test=latency``
     - zero-offset and random-offset source triggers on an idle source path
     - first-word latency of 12 cycles from ``vec_done`` (``FIGURE source_latency_cycles``), DAC points,
       status
   * - ``+test=latency +smp_ns=40.0``
     - the same at a 25 MHz sample clock
     - as above, latency independent of the sample clock
   * - ``+test=bus``
     - ID slot, slots beyond the channels, every configuration register, unimplemented and unmapped regions,
       first and last buffer words, sizes other than a word, back-to-back write and read, stalls of the global
       ready by 1 to 3 cycles, selected IDLE and BUSY transfers. Then writes and reads of sums 0 and 1 while
       records of 2 words (channel 0), and of 3, 4, 5 and 8 words (channels 1 to 4), run back to back for
       1,500 samples with LEAD 10. Then two source triggers in consecutive cycles with LEAD 1,400, SRC_STEP
       1.0 and an odd SRC_START, with SRC_LEN 17 (channel 2) and 18 (channel 3), and 120 samples later a read
       and a write of an unused waveform word and a read of the start word. Then the same on channel 2 with
       SRC_LEN 20, where the first burst fills the source FIFO so that the second fires and waits, and SRC_STEP
       changed to 0.75 while it waits
     - read data, OKAY or ERROR, wait-state counts against their bounds. During records, 2 to 16 wait states
       for every access, each read equal to the last bus value plus consecutive updates, and each final sum
       equal to the last bus value plus the updates after it. Before the bursts, 2 to 16 wait states, then
       every point of both bursts, the second stamped after the first and flagged LATE. With SRC_LEN 20, the
       second burst in LAST_FIRE with no ``vec_done`` yet before the change, and every point of it at the step
       it fired with
   * - ``+test=queue``
     - a sequencer that ignores ``vec_busy`` (eight queued, the rest dropped), one that obeys it, and NOP
       events behind queued triggers
     - ``vec_busy`` with a full and an empty queue, QUEUE_COUNT, drops counted, nothing lost when busy is
       obeyed, busy counts trigger opcodes only
   * - ``+test=pause``
     - ADC valid pauses of 1, 10 and 40 samples during sourcing and capture, full-scale samples, saturating
       gain and offset on one channel
     - DAC output sample by sample, sums with zero contributions and saturation
   * - ``+test=wrap``
     - records and bursts across the wrap of the sample index, and ``I + LEAD`` that wraps itself. Before the
       wrap, a zero-offset source trigger with ``LEAD`` 30 follows a four-word burst after 32,800 samples
       without events (channels 0 to 2) or 40,000 (channels 3 and 4), so the old end lies more than 32,768
       samples back
     - DAC points and sums across the wrap. The late trigger is stamped at its target and not LATE, and its
       first word is played ``LEAD - 2`` to ``LEAD + 2`` samples after the sample at the event
   * - ``+test=meet``
     - one-word and eight-word records on consecutive samples with bus reads during the updates, waveform
       writes during fixed-address bursts, a bus write of a sum during one-word updates
     - each read returns an updated sum, a burst plays the old word and then possibly the new one, never back,
       the written sum holds the bus value plus later updates
   * - ``+test=late``
     - a burst whose target lies inside the previous burst, a target closer than ``SRC_MIN_LEAD``, a capture
       target already passed, an ALIGN between two bursts. With ``LEAD`` 40 and 300-word bursts at unit step,
       an ALIGN 45, 64, 83, 102 or 120 samples (one per channel) after a burst's trigger, and 30 cycles later a
       trigger whose target lies inside that burst. Last, four-word bursts with ``LEAD`` 30,000, sent while
       bit 13 of the sample index is set, and watched for 200 samples without playing
     - start indices and LATE, stamping by the three rules of the Interface Specification, section 3.5. After
       the ALIGN during a burst, the second burst starts at the first one's start plus 300 with LATE,
       ``cnv_dac_valid`` is high for all 600 words, which match the model, DAC_LATE stays clear and SRC_COUNT
       rises by two. The words more than 24,576 samples ahead wait with the DAC idle and DAC_LATE clear
   * - ``+test=far_end``
     - two zero-offset bursts at unit step after an ALIGN, the second with its target inside the first. With
       ``LEAD`` 20,000 and SRC_LEN 14,999 (channels 0 to 2) the second follows 90 samples later, so the end of
       the first lies about 35,000 samples beyond the floor when it is taken. With ``LEAD`` 32,760 and SRC_LEN
       15 (channels 3 and 4) the second follows 3 samples later
     - the second burst is stamped at the first one's target plus SRC_LEN + 1 with LATE, ``cnv_dac_valid`` is
       high for every word of both bursts from the first target on (30,000 or 32), every point matches the
       model, FLAGS reads 0x04 (LATE, no DAC_LATE) and SRC_COUNT rises by two
   * - ``+test=reset``
     - each reset alone in mid-traffic: the vector reset with a waveform write pending, the sample reset with
       four triggers queued, the fabric reset after a finished write, the sample reset with the sample clock
       stopped. Then, with the channels idle, a write to address 0x934C (channel 4, waveform word 211) and one
       to a capture sum of channel 1, each met by ``rst_vec_n`` at 25 moments spread evenly from 55 to 105 ns
       after the accepting edge and released four vector cycles later. Last, after the ``reset_bus`` sequence,
       capture sum 456 and waveform word 456 of every channel are written, ``rst_vec_n`` is asserted within
       one vector cycle of the OKAY and held low for one, two and three vector cycles, and the same word is
       written again with new data from the next ``clk_ahb`` edge after the release, repeated after ERROR in
       eight attempts at most
     - ERROR and no effect for the pending write, status and buffer ERROR in reset, events in reset ignored,
       a trigger in the first cycle after busy falls, ALIGN indices of all channels within one, drop count and
       flags, first transfer in the first cycle after the fabric reset, ALIGN rejected while the index is
       unknown. For the swept writes, the word read back after the reset is the old one after ERROR and
       the new one after OKAY, and the writes that break this are counted. Every rewrite ends in OKAY and the
       word then reads its new data (``FIGURE reset_rewrites`` counts the rewrites and
       ``FIGURE reset_rewrite_error_retries`` the ERROR retries)
   * - ``+test=reset_bus``, also run at the end of ``+test=reset``
     - on every channel, a read and a write of a capture sum and of a waveform word, each met by ``rst_vec_n``
       0.3 ns before and 0.3, 3.0 and 6.0 ns after every ``clk_vec`` edge from the accepting edge to two
       cycles past the end of the transfer, and released four vector cycles later. The reads take nine
       neighbouring words in turn and the writes keep to the middle one
     - a read answered OKAY returns the model's word. After a write the word reads the new value after OKAY
       and the old one after ERROR. At the end the nine words of each buffer match the model. The SRAM
       reset assertions (section 2) and the read use assertion watch every access
   * - ``+test=scan_mode``
     - ``scan_mode`` high with functional clocks, then low with every reset port high
     - registers and the shadow copy work with the raw resets, and leaving test mode changes no register and
       repeats no access

Buffer accesses made while records run, while bursts wait or across a vector reset count their wait states
up to 2,000 cycles, so that a hold far past the bound is measured rather than cut off. The count is taken at
the ports, as the cycles of the data phase in which ``ahb_hreadyout`` is low.

Monitors run through every test. They hold the AHB-Lite outputs idle outside a data phase and in
``rst_ahb_n``, the ERROR response to two cycles, ``ahb_hrdata`` to zero where no read completes,
``vec_busy`` high in the vector reset and ``cnv_dac_valid`` low in the sample reset. A watchdog ends a run
that stops.

Every accepted ALIGN is held to the Interface Specification, section 3.2, so the recorded ``I`` must be
``N - 1`` or ``N``, where ``N`` is the index of the newest sample taken at or before the ``clk_vec`` edge that
samples the ALIGN. The window follows from the capture FIFO. The word of sample ``n`` is written at the next
``clk_smp`` edge, its write pointer passes two ``clk_vec`` synchronizer stages, the word is read in the cycle
after, and the ALIGN is decoded two edges after it was sampled. ``I`` is therefore the index of the last sample
taken before the ``clk_vec`` edge that precedes the ALIGN edge, and ``N - I`` counts the ``clk_smp`` edges
within that one vector period. Because the sample period is at least 1.1 vector periods, that count is 0 or 1.
The 10 ns runs see ``N - 1`` and the 40 ns run sees ``N``.

2. Assertions
=============

Assertions watch internal interfaces that the ports cannot show. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Assertion
     - Placed in
     - Fails when
   * - read use
     - SRAM macro model
     - a word is read on port 1 in three consecutive cycles. Every read serves one record word, one bus read
       or one new waveform word, and the averager forwards a sum whose update is in flight, so a third read in
       a row has no consumer. The check is part of the model, so it also acts in the sign-off's runs.
   * - handshake
     - bind file, into the shadow copy and the bus bridge
     - a request toggles again before its acknowledgement has returned to the fabric half
   * - bridge payload
     - bind file, into the bus bridge
     - the held access changes in a cycle after which no access started
   * - read not overtaken, bus write held, forward newest, first pass overwrites
     - averager
     - a write lands on a word between its read and the use of the data, or an update starts from a value
       other than the newest
   * - start when idle, one waiting burst, single landing in stall
     - source address generator
     - the burst sequencing of the source path breaks its own rules
   * - same word write read
     - SRAM wrapper
     - both ports meet on one word in one cycle
   * - FIFO half clear
     - bind file, into every channel, on the source FIFO's write half and the capture FIFO's read half
     - outside the channel's vector reset, a register of the half changes between ``clk_vec`` edges, or the
       half's pointer leaves its one-word steps (a clear) on an edge before and after which
       ``smp_reset_active`` is low. The readers of the half are guarded by ``smp_reset_active`` and reset by
       the vector reset alone, so a clear outside both would reach them in mid-cycle. The ``reset`` run
       asserts ``rst_smp_n`` twice with ``clk_vec`` running
   * - SRAM reset, select edge, single write
     - bind file, into every channel, on the ports of the capture and waveform SRAM wrappers
     - a port select is high at a ``clk_vec`` edge while the channel's vector reset is asserted, a select rises
       other than on a ``clk_vec`` edge, or a word written on port 0 is written again within 32 edges with
       the vector reset asserted in between and no new bus write of that word handed by the bridge to the
       vector domain for that buffer since the first write. A write that the bridge keeps across the reset
       must land once, while a new transfer after the reset is served. Each select enables its port's clock
       gate, so a select in reset makes an access that no unit asked for, and one that rises between edges
       can open the gate in mid-cycle. The ``reset`` run holds bus accesses across the vector reset

The sign-off's design check admits no bench file that reaches inside the design, so the bind file is not part
of the bench list and the sign-off does not run it. The make target ``sim-bench-checks``, which CI runs,
compiles it with the bench in the simulator for every run of the bench list and for the race runs below, and a
run passes when the simulator ends without an error and the bench prints its PASS line. The assertions in the RTL act only where the
simulator evaluates concurrent assertions.

Each new assertion was seen to fail on a copy of the RTL that carried the fault it targets (section 3). The
ALIGN window was seen to fail on a copy whose ``I`` was taken one sample low. Every 10 ns run that sends an
ALIGN (eight runs) failed on it, while the former window of -10 to +3 samples passed all eleven runs.

The SRAM reset assertions were seen to fail on the RTL of commit ec28476, where a buffer access that the
bridge holds across the vector reset selects its port in every cycle of the reset. In the ``reset_bus`` run
the capture buffer's port 1 reads a kept sum read, and the waveform buffer's port 0 writes a kept write, in
every cycle of the reset, and both selects rise at the assertion itself. The ``reset`` run's swept writes to
waveform word 211 of channel 4 fail on it as well. The port checks of the ``reset_bus`` run were seen to fail
on copies of that RTL whose bridge answers a withdrawn read or a dropped access with OKAY, and the final
check of the nine words on a copy that writes a kept waveform word one address off during the reset.
The single-write rule was seen to fail in the ``vec_reset_race`` run on the copy of the bridge in
``tests/cases/bridge_rewrite_always``, which writes every overtaken write again after the release.

2.1 Race runs
-------------

Two reset races at the crossings cannot show in a zero-delay simulation, because each needs one register or
synchronizer to see an asynchronous assertion one edge before another. The race runs emulate that legal
outcome with forces that a probe in the bind file makes, so they run only in ``sim-bench-checks``. They are
listed in ``tests/bench_checks/runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Stimulus
     - Checked
   * - ``+test=smp_reset_race``, also with ``+smp_ns=40.0``
     - records of 256 words back to back and 256-point bursts with words waiting in the source FIFO on every
       channel. ``rst_smp_n`` is asserted at 12 phases of the ``clk_vec`` cycle, each once for 6 to 9.3 and
       once for 0.15 to 0.81 sample periods, while every channel's ``smp_reset_active`` is held one
       ``clk_vec`` edge late. ``+no_emulation`` leaves the level as it is
     - inside a record every word taken follows the one before by one index and one address, and from the
       assertion to the next ALIGN only words sampled before the assertion are taken. The DAC output is idle
       from the assertion to the first burst after the new ALIGN, and that burst plays every point at its
       stamp
   * - ``+test=vec_reset_race``
     - on every channel a write and a read of a capture sum and of a waveform word, with ``rst_vec_n`` asserted
       from one cycle before to one cycle after the unit's port-0 edge in steps of 0.5 ns (writes) and 1.0 ns
       (reads), shifted 0.1 ns a channel, and released four cycles later. Where the bridge's acknowledge was
       high or the port access was due just before the assertion, the acknowledge is held at 1 over the next
       ``clk_vec`` edge
     - a write answered OKAY reads back its data, a write answered ERROR leaves the old word, and a read
       answered OKAY returns the right word. The SRAM reset assertions of the bind file watch every access

On the RTL of commit ec28476 the ``smp_reset_race`` run failed with "channel 0 record word 71 has index
13186, taken after word 70 with index 13201", a word of the previous lap, and the ``vec_reset_race`` run with
91 of 548 accesses broken, all of them capture-sum writes met 0 to 9 ns before the port edge and answered OKAY
without being written. Without the emulation the runs' own checks pass on that RTL as well, and only the SRAM
reset assertions fail in ``vec_reset_race``. The source FIFO's checks of
``smp_reset_race`` found no stale DAC word on that RTL, so only the capture check catches it there.

3. Mutants left
===============

The sign-off's mutant check left four survivors in its last run before this plan. Each is answered below,
by a test or by the reason why no port, SRAM access or register can differ.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 18
     - capture FIFO, first stage of read-pointer bit 0 into the sample domain stuck at 0
     - No test. The synchronized read pointer feeds only the full flag. With bit 0 forced low the write half
       sees a read pointer one word off at most, while full needs the write pointer 16 words ahead. The
       vector half reads every word three ``clk_vec`` cycles after its write, and the pointer returns in two
       ``clk_smp`` cycles, so no more than six words are seen in the FIFO at any clock ratio of the Interface
       Specification, section 1.1. Both halves are cleared together by either reset. The full flag therefore
       stays low, and no write is refused, with or without the fault. It could differ only with a sample
       clock faster than the vector clock, for which the specification gives no outcome.
   * - 94
     - shadow copy, ``request`` stuck at 1 in ``request ^ launch``
     - Handshake assertion. The request toggles twice per launch, so the vector half loads the same payload
       twice. Each request level lasts a ``clk_ahb`` period, longer than two vector periods, so no load is
       missed, and the shadow set ends equal to the registers within the bound of the Interface
       Specification, section 4.2. The fabric half sees the handshake complete before the vector half has
       acknowledged, so a later write could change the payload while it is loaded. In simulation the payload
       changes on one edge and is loaded on another, so the copy stays whole and no port, SRAM access or
       register differs. The bench passes on the fault and the handshake assertion fails.
   * - 95
     - averager, bus read grant stuck at 0 in the term that sets ``bus_served``
     - Read use assertion. A bus read is granted again in every following cycle without a record word until
       the request falls, so the word is read three more times with no consumer. The data and the timing at
       the ports are unchanged. The sign-off's check now catches it in the ``meet`` run.
   * - 98
     - bus bridge, held access loaded in every ``clk_ahb`` cycle
     - Bridge payload assertion. The held access then follows the decoder's data-phase register and
       ``ahb_hwdata`` in every cycle. The vector half uses it only between the start of an access and its
       acknowledgement, and during that time the subordinate holds ``ahb_hreadyout`` low. The data-phase
       register loads only while ``ahb_hready`` is high, and AHB-Lite requires the manager to hold the write
       data through wait states, so the held access cannot change while it is used. Only a manager that breaks
       the protocol could see a difference. The bench passes on the fault and the payload assertion fails.

The sign-off draws its mutants on a flattened copy of the design in which only the ports and the SRAM macros
keep their names. The read use assertion in the macro model therefore counts there, while the bind file
cannot. The table below gives the check's result before and after the read use assertion, on the same draw.

============================== =============== ===============
Mutants caught                 before          after
============================== =============== ===============
all modules (at least 26)      29 of 30        29 of 30
control logic (at least 14)    17 of 20        18 of 20
survivors                      18, 94, 95, 98  18, 94, 98
============================== =============== ===============

The figures are from the sign-off's mutant runs ``mutants_tb`` (before) and ``mutants_b`` (after).

A later draw, on the bridge that answers every access from the vector domain, left six survivors. They are
answered in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 107
     - source address generator, registers of the waiting burst loaded in every cycle but the one that
       starts the wait
     - ``bus`` run, channel 2 with SRC_LEN 20. The waiting burst takes SRC_STEP as it is when the burst ahead
       ends, so with the step changed while it waits its points differ from the model from the second word on.
   * - 21
     - DAC side, bit 13 of the sample index forced low in the distance compare
     - ``late`` run, last step. While bit 13 is set, a word 24,576 or more samples ahead looks passed, so it
       is dropped and DAC_LATE is set.
   * - 11
     - shadow copy, fabric view of the vector reset level stuck high
     - No test. The fabric half then launches a copy whenever no handshake is outstanding, and each copy
       carries the configuration registers of its launch, so the shadow set holds the same values with or
       without the fault. A write waits for at most one handshake in flight, as it can without the fault,
       which the bound of the Interface Specification, section 4.2, allows for. After a vector reset the
       first load out of reset comes from the same handshake in both cases, so ``vec_busy`` falls on the
       same edge.
   * - 24
     - capture FIFO, pointer copy sent from the vector half not cleared by the vector reset
     - No test. The read pointer itself is cleared by the reset, so the copy takes zero at the first
       ``clk_vec`` edge of the reset, which lasts at least three edges. The write half that reads the copy is
       held in reset until three ``clk_smp`` edges after the release. A difference needs a reset that no
       ``clk_vec`` edge samples, which the clocks of the Interface Specification, section 1.1, exclude
       outside test mode.
   * - 13
     - source address generator, bus read flag of the waveform port without reset
     - No test. The flag is loaded from the port's request on every ``clk_vec`` edge, also in reset. The
       bridge withdraws a read within three edges of the assertion, so the flag is low after the first edge
       out of reset. An acknowledgement that it may give on the first edge out of reset finds no request,
       and the bridge issues no new access until its reset level has fallen, two edges later.
   * - 95
     - bus bridge, held access loaded in every ``clk_ahb`` cycle
     - Not covered. While ``rst_ahb_n`` is low the subordinate drives ``ahb_hreadyout`` high, so the held
       write data can change after a buffer write has been launched and before the vector half copies it.
       The write would then complete with data that the manager did not send, which the Interface
       Specification, section 1.2, does not allow. No test meets a buffer write with a fabric reset in that
       window of one ``clk_ahb`` cycle.

The table below gives the check's result on this draw before and after the tests for 107 and 21.

============================== ===================== =================
Mutants caught                 before                after
============================== ===================== =================
all modules                    26 of 30              27 of 30
control logic                  18 of 20              19 of 20
survivors                      11, 13, 21, 24, 95,   11, 13, 24, 95
                               107
============================== ===================== =================

The figures are the sign-off command's mutant check on the bench of commit 3e05af8 (before) and of commit
6736d43 (after), with the same RTL.

The draw on the RTL that repairs PR-01 to PR-04 left four survivors. 11, 13 and 96 are the mutants answered
above as 11, 13 and 95, drawn again on the same lines. The new one is answered in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 22
     - source path, reset of the DAC side stuck high
     - ``reset`` run, the sample reset with bursts playing. The source FIFO's read half now holds the DAC
       idle by its own clear, so without the reset the outputs still go idle, but only at the next
       ``clk_smp`` edge. The run checks that every channel that was playing shows the idle code 0.2 ns after
       the assertion.

The table below gives the check's result on this draw before and after that check.

============================== ===================== =================
Mutants caught                 before                after
============================== ===================== =================
all modules                    27 of 30              28 of 30
control logic                  19 of 20              19 of 20
survivors                      11, 13, 22, 96        11, 13, 96
============================== ===================== =================

The figures are the sign-off command's mutant check on the bench of commit 00b15c9 (before) and of commit
57a8585, which adds the check (after), with the same RTL.
