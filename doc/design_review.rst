===============================
Tonale-MSS Design Review Record
===============================

The architecture plan was reviewed before design work started, by reviewers who had no part in it and worked
from the requirements and the plan alone. A second reading of the plan found five further cases, and the
Interface Specification was settled against each of them before the RTL was written. The table below keeps
every finding with its failing case, its severity, the fix that the plan or the specification now carries, and
the testbench run or layout run that covers it. Bench runs are named by their ``+test`` argument.

1. Findings
===========

The findings of the first review are DR-01 to DR-12. DR-13 to DR-17 are the cases of the second reading, and
DR-18 was found while the specification was written, and DR-19 and DR-20 came from the testbench. DR-21 and
DR-22 concern the bench's own checks, and DR-23 to DR-27 the closure of the layout. DR-28 to DR-37 came
from the review of the clock plan of release 1.1 (Design Plan, section 2.4), by a reviewer who worked from the
requirements and the plan alone. DR-38 to DR-41 were found on the release 1.1 layout, by comparing the
flow's timing and the hand-off views with the sign-off's, and by the first whole sign-off of the new trees.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With a small ``LEAD`` the source path waited for the arriving sample, so a zero-offset trigger reached
       the source FIFO in 14 to 17 cycles at 110/100 MHz and later at lower sample rates.
     - high
     - Source FIFO words carry their sample index. The source path writes as soon as it is free and the DAC side
       plays each word on its index, so the latency is a fixed 12 cycles.
     - ``latency`` at 100 MHz and at 25 MHz (``FIGURE source_latency_cycles``, at most 14).
   * - DR-02
     - Busy at fewer than four free entries let a burst of triggers to one channel drop one or two events
       while samples were paused, even with the sequencer obeying busy.
     - high
     - Triggers are counted from the west input register, busy is raised while fewer than six entries are free
       and is high through reset.
     - ``queue``: an obeying sequencer loses nothing, one that ignores busy sees the drops counted.
   * - DR-03
     - DAC reads paced by ADC valid and writes paced by arrivals let a 30-sample ADC pause overflow the source
       FIFO and shift the DAC stream by a word.
     - high
     - Stamped words with back-pressure, and a sample index that counts every sample cycle (DR-13), so an ADC
       pause does not touch the source side.
     - ``pause``: ADC pauses of 1, 10 and 40 samples during sourcing, DAC output against the model sample by
       sample.
   * - DR-04
     - A register read right after a write returned the old value, because the write data was registered again
       before it reached the channel.
     - medium
     - Write data of the data phase goes straight to the configuration registers.
     - ``bus``: back-to-back write and read of one register, and alternating write and read bursts.
   * - DR-05
     - Status lives in the vector domain behind the bridge, so zero-wait status reads could not hold.
     - medium
     - Only configuration registers are zero-wait. Status and buffers insert wait states.
     - ``bus``: wait-state counts and data for configuration, status and both buffers.
   * - DR-06
     - A fabric reset alone made the vector side repeat a completed write, a vector reset left a pending write
       to be done after the master saw ERROR, and the shadow load depended on toggle parity.
     - high
     - Each handshake is cleared as a pair through synchronized resets, pending accesses get ERROR, and the
       shadow is reloaded at every reset exit.
     - ``reset``: each reset alone with a buffer write pending, no phantom write, ERROR seen, shadow equal to
       the registers afterwards.
   * - DR-07
     - A sample reset alone restarted the index while queued positions stayed, so triggers fired 200 us late or
       never, with no flag.
     - high
     - A sample reset empties the queue (counted), sets a sticky flag and makes the channel unaligned until the
       next ALIGN.
     - ``reset``: sample reset alone mid-capture, flag and drop count, no stale firing, normal operation after
       ALIGN.
   * - DR-08
     - Events in the first cycles after the vector reset were lost uncounted, channels could leave reset on
       different edges, and AHB transfers right after the fabric reset completed with nothing done.
     - high
     - One synchronizer per domain with a distribution register per channel, ``vec_busy`` high until every
       channel is out of reset with its configuration loaded, and the fabric reset released synchronously.
     - ``reset``: an event and an AHB access in the first cycle after each reset, and an ALIGN to all
       channels taken in the same cycle.
   * - DR-09
     - A bus write to the waveform word that the source reads in the same cycle, or a bus read of a sum being
       written, gives an undefined result in the macro.
     - medium
     - The users of the SRAM wrapper hold such a bus access, sums in flight are forwarded to bus reads, and the
       wrapper asserts that the ports never write and read one word in one cycle.
     - ``meet``, and the wrapper's assertion in every run.
   * - DR-10
     - Three rows of four macros need 2.87 mm, wider than the 56% core at 1.0 to 1.17 mm2 of cells.
     - high
     - Rows of four only when the core is at least 2.87 mm wide, otherwise turned rows along the north and
       south edges.
     - The first placement run and the floorplan check (arrangement, macro legality, keep-outs).
   * - DR-11
     - The plan took 0.55 ns clock-to-output and 0.25 ns setup, where the slow Liberty gives up to 0.81 and
       0.69 ns.
     - medium
     - Synthesis aims at 6.0 ns and datapath registers have no reset.
     - Placed timing at the slow corner with scan flops, clock gates, variation and uncertainty.
   * - DR-12
     - With the SRAM Liberty's clock energy and 4 mW per macro, the IR-drop estimate left no margin against
       36 mV.
     - medium
     - Every SRAM port clock is gated by its select, and about 95 um of met5 width per net is fed from the west
       and east edges.
     - The power grid record and the first whole sign-off run's drop figures.
   * - DR-13
     - The sample index counted only valid ADC cycles while the phase advanced every vector cycle, so after an
       ADC pause of 50 samples every later trigger started 50 samples late, with no flag.
     - high
     - The index counts every sample cycle, ADC valid only marks a sample's contribution, and ALIGN takes its
       index from the capture stream.
     - ``pause``: captures and bursts after pauses start on their target samples.
   * - DR-14
     - A burst stamped from its trigger alone, queued behind a burst that ends later, had every word dropped at
       the DAC side, because each sample removes only one passed word.
     - high
     - A burst starts at the latest of its target index, the end of the previous burst and the newest index
       plus the source path's minimum lead, and the trigger is logged late when this moves it.
     - ``late``: a burst whose target lies inside the previous burst starts after it, flagged late, with no word
       dropped at the DAC.
   * - DR-15
     - After a vector reset alone the phase restarted at zero while the sample index ran on, so triggers were
       accepted with positions far from the index and with an unloaded ratio.
     - high
     - A vector reset leaves the channel unaligned, triggers are dropped and counted until an ALIGN, and ALIGN
       is accepted only once the configuration is loaded and the index is known.
     - ``reset``: vector reset alone, triggers before ALIGN dropped and counted.
   * - DR-16
     - Scan chains that pass between flops of different clock ports have no hold margin when the test clock
       reaches the ports with different delays.
     - medium
     - Chains are kept within one clock domain where the balance allows, and each remaining crossing gets a
       falling-edge flop on the sending clock.
     - The scan stitching record (chains, crossings and their lockup flops).
   * - DR-17
     - A bus write to a capture sum that met an averaging update was held into the read-modify-write window and
       then overwritten by the update.
     - high
     - A bus write is held while an update of its word lies between read and write-back, and the specification
       states the order.
     - ``meet``: bus write during averaging, the sum holds the bus value and a later update adds to it.
   * - DR-18
     - ALIGN right after the vector reset (DR-08) and ALIGN only after the configuration reload (DR-15) could
       not both hold while ``vec_busy`` fell before the reload.
     - medium
     - ``vec_busy`` stays high until every channel holds its shadow configuration, so an ALIGN sent when it falls
       is taken by every channel in the same cycle.
     - ``reset``: ALIGN to all channels in the first cycle after ``vec_busy`` falls.
   * - DR-19
     - The source path's minimum lead of 12 samples, taken from the plan's pipeline count, let a first word
       reach the DAC side a sample late at sample periods of 9.88 and 10.11 ns, where the clock phases fall
       worst.
     - medium
     - The minimum lead is 14 samples, one more than the worst arrival measured over 16 sample periods from
       9.70 to 10.20 ns.
     - ``late``, repeated at the 16 sample periods while the value was chosen (those repeats are not standing
       runs), and ``workload`` at 10 ns with FLAGS.DAC_LATE clear.
   * - DR-20
     - Each burst start cost the source path about six vector cycles of pipeline fill, nearly all of the 10%
       margin between the clocks, so back-to-back 64-sample bursts drifted late.
     - high
     - The next burst's addresses follow the previous burst's last address with no gap, and the trigger is
       taken while the tail drains.
     - ``workload``: back-to-back bursts on every channel at 100% throughput.
   * - DR-21
     - The bench accepted an ALIGN_INDEX from 10 samples below to 3 above the sample at the ALIGN, while the
       specification only said that the index may vary by one, so an off-by-one in the capture FIFO's
       latency would have passed.
     - medium
     - Section 3.2 of the specification now gives the window: ``I`` is ``N - 1`` or ``N``, with ``N`` the
       newest sample at or before the ALIGN's vector edge, at every clock ratio of section 1.1. The bench holds
       exactly that window. The RTL was not changed.
     - every run that sends an ALIGN; a copy of the RTL with ``I`` one sample low fails every 10 ns run.
   * - DR-22
     - Mutants of the shadow request, the averager's bus grant and the bridge's payload load survived the
       bench, because the ports, the SRAM contents and the registers come out the same.
     - low
     - Assertions on the units' own interfaces: the shadow and bridge handshakes and the bridge's held access
       (bound into the design), and a check in the SRAM model that no word is read in three consecutive
       cycles. The capture FIFO synchronizer mutant stays, argued in the Testbench Plan.
     - ``sim-bench-checks`` (all bench runs with the bound assertions) and the sign-off's mutant check.
   * - DR-23
     - The scan-enable tree built at scan stitching was replaced by timing-driven placement with chains of
       small repeaters, which no repair saw because both modes hold ``scan_en`` constant: 589 scan-enable pins
       had slews of up to 4.39 ns at ss_100C_1v60 (run 16).
     - high
     - After placement the distribution is rebuilt by region from the south port, repaired with ``scan_en``
       free of case analysis, and then kept as built.
     - electrical check of run 17.
   * - DR-24
     - Three AHB-Lite inputs (``ahb_hsize``) met logic without a port buffer.
     - low
     - Every signal port gets a buffer, and the ports that the buffering command leaves out (case analysis)
       get one by query.
     - electrical check of run 17 (port buffers).
   * - DR-25
     - The tree builder copied the centre buffer of ``clk_vec`` eleven times over the die on one 2.8 mm net,
       whose slew was 0.97 ns at ss_100C_1v60, and 20 register clock pins had more than 150 ps at tt (run 16).
     - medium
     - The trunk ends in a two-level H to the quadrant centres, copies of clock gates are not allowed, and the
       tree aims at 0.17 ns at ss_100C_1v60.
     - clock and electrical checks of run 17.
   * - DR-26
     - The pin placer chose the order of the ports on each edge, so the order that the chip sees was not
       written down and could change from run to run.
     - medium
     - A committed pin order file, derived in section 6.3 of the Design Plan, from which the pins stage places
       every port.
     - the floorplan check, which holds the placed pins to the file.
   * - DR-27
     - The first repair round on global routes was kept although it lost setup: it buffered about 4,000 nets
       for slew on global routes, and their new routes took setup from +0.047 to -0.565 ns (run 17).
     - medium
     - Every round that loses setup slack is taken back.
     - route stage of run 17.
   * - DR-28
     - The plan called the elements at the chain crossings lockup latches, which the cell list excludes.
     - low
     - Wording: they are falling-edge lockup flops (``dfrtn``), as built since release 1.0.
     - excluded-cell count and scan shift simulation on every routed layout.
   * - DR-29
     - Shift timing of the functional crossings (about 4,000 endpoints) assumes no skew between the three
       clock pins, while the integration notes allow the chip 0.5 ns, which only the crossing scan paths were
       timed with. At ff_n40C_1v95 a direct crossing keeps about 0.05 ns before any pin skew.
     - high
     - Partly fixed. The release layout was measured: its 3,359 register-to-register crossing endpoints
       outside the chains keep +0.046 ns of hold at ff_n40C_1v95 with no pin skew, and with one pin 0.5 ns
       late 1,571 of them miss, by up to 0.454 ns. They are not selected while ``scan_en`` is high, so shift
       holds at 0.5 ns, but they are live in a capture cycle that pulses more than one domain on one edge.
       The integration notes now give the chip both limits (section 2.2): 0.5 ns in shift, and the layout's
       0.046 ns at ff for such capture cycles unless the test program captures one domain at a time. Open:
       hold repair of those endpoints for 0.5 ns (up to 0.45 ns each at ff) was not done in release 1.1.
     - crossing-hold report (``make crossing-hold``) on the release layout of runs 23 and 24 (run 21: +0.068 ns, 1,572 endpoints, 0.432 ns).
   * - DR-30
     - A tolerance of 0.16 ns with a smallest delay step of 0.31 ns leaves branch means spread over 0.32 ns,
       more than the 0.30 ns skew target, and the balance runs at ss on estimated wires only.
     - medium
     - Open. Pairs of delay cells, a tolerance of 0.08 ns and a final round on routed wires at both corners.
       The routed skew of ``clk_vec`` at ss stands in the pending list.
     - clock check of run 20 (0.458 ns at ss after the routed repair).
   * - DR-31
     - Where a delay cell stands was not stated; at the root end of a 300 um branch net it would drive
       82 fF and give more than 1 ns of transition.
     - medium
     - Each delay cell stands at the head that it drives.
     - electrical check of run 20 (clock nets).
   * - DR-32
     - The stage table of the insertion floor used a delay fit for a small input transition, so each stage
       read 0.05 to 0.15 ns fast, and the error below the roots offset it.
     - low
     - The table takes each stage's input transition from the stage before, and gives 2.5 to 2.8 ns to the
       roots' outputs and about 0.8 ns below them.
     - tree stage of run 19 (stage delays with estimated wires).
   * - DR-33
     - SRAM clock pins and clock-gate enables have no target or budget, though an SRAM clock late of the
       mean comes out of the 2.7 ns read budget.
     - medium
     - The sign-off times every SRAM and gate-enable path at ss with the routed clocks, so their budgets are
       checked there rather than by a clock target.
     - sign-off slack check of run 20.
   * - DR-34
     - The plan gave single figures for what the chip's tree must change, where the targets allow a range,
       and did not say how the port constraints find the mean arrival.
     - medium
     - Section 2.4.5 gives the range and says that the port constraints take the reference register from the
       routed trees of the same layout when they are read.
     - port timing of the hand-off constraints in the views of the release run.
   * - DR-35
     - The scan-enable bound had no value and no reference edge.
     - low
     - The bound is the required time at each scan-enable pin for a change a quarter of the 40 ns shift period
       after the shift edge at the block's clock pins, and the integration notes give the routed figure.
     - scan-enable check on every routed layout.
   * - DR-36
     - "They now share its distribution stages" read as shared trunk buffers, against "share no buffer".
     - low
     - Wording: the other clocks' distribution has the same stages, with buffers of its own.
     - none needed.
   * - DR-37
     - The 1.3 ns register overhead of the 6.5 ns budget does not cover reset flops (1.50 ns for
       ``sdfrtp_1``).
     - low
     - Synthesis aims at 6.0 ns for every path, which covers them, and the sign-off times them.
     - sign-off slack check of every routed layout.
   * - DR-38
     - The flow's final stage read an output 0.194 ns worse than the sign-off (``cnv_dac_data[24]``,
       -0.014 ns against +0.181 ns on run 21), so the route check failed a layout that the sign-off passed.
       The router's timer takes the reference register of an output delay at its early arrival with credit
       for the shared clock path; the sign-off takes its late arrival.
     - medium
     - The final stage reads its slack rows from OpenROAD, one mode and corner a session, as the sign-off
       does; the router's figures stay beside them in the stage's slack report.
     - route check of runs 22 and 24: setup and hold equal to the sign-off's (run 22: +0.116 and +0.068 ns).
   * - DR-39
     - The 1.1 trees clock the gates up to 0.7 ns before their registers, and the timing model's earliest
       clock tree path followed the gates: the model of ``clk_vec`` carried an insertion 0.239 ns below the
       registers' mean at ss (0.116 ns at ff), against 0.150 and 0.075 ns, so a chip tree balanced to the
       model would have missed the port budgets' reference by that much.
     - medium
     - The views script moves the earliest and latest clock tree paths onto the earliest and latest
       register arrival; the model then lies 0.077 ns off at ss and 0.001 ns at ff.
     - model check of the views of run 24.
   * - DR-40
     - The hand-off constraints timed each output's setup against the early arrival of the reference
       register, half its early-to-late spread (0.17 ns at ss) before the mean arrival from which the
       specification counts the budgets and a whole spread before the sign-off's late arrival, and put the
       worst output at -0.157 ns at ss on run 21.
     - medium
     - The hand-off constraints take the mean arrival for every port delay, midway between the reference
       register's early and late arrival, since that register stands for the chip's clock, which the chip derates
       in its own tree. Outputs then read half a spread worse than the sign-off and inputs half a spread
       better; the integration notes say so.
     - port-slack report on the views of run 24 (``make port-slack``).
   * - DR-41
     - The tree stage sizes leaf buffers and gates for a transition of 0.25 ns at ss only, and the
       specification's 150 ps at the clock pins holds at tt. The first whole sign-off of the 1.1 layout
       (run 22) found 169 of 19,272 clock pins over it, up to 208 ps, behind leaf buffers of 13 to 27
       registers, four clock gates driving 11 registers each and one delay cell driving 13.
     - high
     - The routed repair times the clock pins at tt before its timing rounds, on the maximum extraction and
       to 95% of the limit, sizes each driver up by the ratio of its slew to the limit and puts a
       ``clkbuf_16`` behind a driver that has no larger size; the final stage counts the pins over the limit
       in a row of the route check.
     - route check and the sign-off's clock check of run 24.
