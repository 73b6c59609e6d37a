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

2. Release 1.2: spare cells and metal-only changes
==================================================

R12-01 to R12-06 came from the review of the spare-cell plan of release 1.2, and R12-07 to R12-17 from a
later review of Design Plan section 7 by a reviewer who had no part in it and worked from the requirements
and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-01
     - At ss_100C_1v60 and 0.25 fF/um, 300 um of wire and a pin make about 80 fF. ``nor2_2``, ``a21oi_2``,
       ``o21ai_2`` and ``xor2_2`` reach the 0.5 ns slew limit at about 75 um and their ``_4`` sizes at 140 to
       170 um, so with only ``_1`` ruled out most groups could not reach the 150 um that they serve. A 150 um
       branch and a spare pin also add about 46 fF to a tapped base net, which takes a ``nand2_1`` from 0.34
       to about 0.99 ns.
     - high
     - Drives follow from the reach. ``nand2_4``, ``inv_4``, ``mux2_4`` and ``sdfrtp_4`` drive a fix's sinks
       directly, the ``sdfstp_2`` reaches 237 um, and the series-stack gates stay at ``_2`` and drive inside
       the group or through its ``buf_8``. Taps are taken into a lattice of ``buf_4`` and ``diode_2`` sites
       within 50 um of any point. The reach tables of Design Plan sections 7.2 and 7.3 are generated from the
       slow Liberty by ``scripts/spare_reach.py``.
     - The reach tables of Design Plan sections 7.2 and 7.3, the spare report of runs 26 and 27,
       and the slew of the trial edit's routed net at ss_100C_1v60 (run 28).
   * - R12-02
     - On a square grid of pitch p the farthest point is p away, so a 200 um pitch misses 150 um. A die-wide
       grid at 200 um leaves gap strips 2 and 3 without a column, with their far ends about 760 um from a
       group, and at 150 um it puts the gap-1 column 9 um from its strip's edge. The 50 um outer channels,
       which hold the read-data buffers of the outer channels, were left out.
     - high
     - The spares stage finds the regions by query from the placement rows, and lays out the groups of each
       region on a grid and its lattice in offset rows, within the reach less a 2 um margin (Design Plan,
       section 7.4). ``make spare-report`` measures both reaches over every row and fails above 150 and
       50 um. ``make spare-report-selftest`` sees it fail on a copy without the group whose removal leaves
       the largest hole. The self-test is a CI step, and make signoff runs the report on the final layout.
     - The spare report of runs 26 and 27, and ``make spare-report-selftest`` in CI.
   * - R12-03
     - The constrained check needs a clean check_setup, which reports a register whose clock pin is
       constant, so tied spare clocks fail the sign-off. A fix that moves a flop's clock to a leaf of another
       domain adds about 40 fF, which takes a trimmed ``clkbuf_16`` leaf to about 0.18 ns at tt against
       150 ps and moves its 20 registers by up to 0.13 ns at ss against +0.046 ns of hold, with no repair
       possible in metal.
     - high
     - Spare flops are clocked in the base, each group by the clock that most of its 24 nearest registers
       have after the first placement (``spare_domains.txt``). The tree stage gives each group's flops a
       ``clkbuf_8`` leaf that drives them alone, fed from the net that feeds the leaf the builder gave them,
       unless the builder already gave them a net of their own. The final stage checks the leaves that carry
       spare flops against 120 ps at tt, reports them in ``final_clock_figures.rpt`` and counts their pins
       over it in the clock-pin row. A change of domain is not a metal-only fix.
     - The sign-off's constrained and clocks checks on run 26 and on the trial of run 28, and the route
       check's clock-pin row at tt (no pin over on runs 26 and 27; spare leaves at most 0.072 ns).
   * - R12-04
     - A spare output over 300 um of met3 into an ``inv_1`` gate gives an antenna ratio near 1,900 against
       400 once the router joins through met4. Global routes of the design have needed 187 to 222 diodes,
       and a metal-only change can add none, since the free sites are filled.
     - high
     - A ``diode_2`` stands beside every lattice buffer. The change stage checks antennas after routing,
       bridges a violation in metal and fails on any that is left.
     - The antenna check of the trial's whole sign-off (run 28).
   * - R12-05
     - The frozen check starts from the base that make has just rebuilt, so after a tool or kit update that
       moves one cell it passes against a base that was never released, and masks would be made for it.
     - high
     - ``make base-record`` writes ``tools/released_base.txt`` from the release build. It keeps checksums of
       the final DEF's components and of the GDS base layers, with the versions of the router and KLayout
       and a checksum of the kit files. The change stage stops unless the rebuilt base matches the record,
       and ``make change-selftest`` sees it stop on a record with one digit changed.
     - The base comparison of the trial on a clean-checkout rebuild of the base (run 28), and
       ``make change-selftest``.
   * - R12-06
     - Minor cases. The trial ran only the frozen and equivalence checks, so the routing, antennas, timing,
       DRC and LVS of the rerouted nets went unchecked. An edit could not move a sink to an existing net.
       Scan stitching and the chain coverage check took every scan flop, spares included. ``sdfrtp`` resets
       only to 0. The plan left out the clocked spares' power (about 0.5 mW) and gave the region as
       1.97 mm2 where about 1.87 mm2 is placeable, and a fixed ``conb_1`` got no placement padding for the
       kit's npc.2 rule.
     - low
     - The trial's configuration gets the whole sign-off. An edit can move a sink to any net. Scan stitching
       and the chain coverage check leave the ``spare_`` prefix out, and the floorplan check fails on a
       spare flop on a chain, which its broken case now holds. Every group has an ``sdfstp_2``. The region's
       area is corrected in Design Plan section 7.4, and the power of the clocked spares is part of the
       sign-off's power figure. The group and lattice lines keep a free site on each side of every tie cell.
     - The trial's whole sign-off (run 28), the scan checks of run 27 and the power figure of run 26,
       and ``make check-floorplan-selftest``.
   * - R12-07
     - A fix adds one ``clk_ahb`` register bit in the middle band. Only 9 groups carry ``clk_ahb`` flops
       (Design Plan, section 7.6), and their 150 um reach covers at most 37.6% of the band, so for at least
       62% of it the nearest group is of another domain. The CLK pin is reached through ``mcon`` and met1,
       so moving it is a metal-only change, which section 7.6 rules out.
     - high
     - Not changed. A change of domain stays out of the metal-only fixes, because moving a spare flop's
       clock onto another domain's leaf needs headroom on that leaf and retimes the hold of its registers,
       which no metal-only change can repair. A reach for the flops of each domain is not reported, which
       stays open.
     - None.
   * - R12-08
     - A second fix lands near a group that an earlier fix used, and the 150 um bound holds only for the
       first. The second-nearest group is up to 370.4 um away at an outer channel corner, 319.0 um in a strip
       corner and 212.5 um in the band, and the first two lie beyond the set flop's 237 um. After one tap the
       next lattice buffer can be 91.6 um away, beyond the branches of ``buf_1`` (64 um) and ``sdfxtp_1``
       (84 um).
     - medium
     - Open. The reach of Design Plan section 7.4 is that of the nearest group and lattice site, and no
       reach to the second-nearest is reported.
     - None.
   * - R12-09
     - A unit may move up to 40 um along its row, but the points keep only 2 um in hand (2.24 um in a
       strip). A strip site moved 3 um, as two band groups were, leaves a point 50.8 um from its buffer, and
       a 40 um move leaves 87.8 um, with no check failing on either.
     - medium
     - The spare report measures the placed cells over every row and fails above 150 and 50 um, so a unit
       moved past its margin fails the report. The search limit of the spares stage stays 40 um.
     - The spare report of runs 26 and 27. Its self-test removes a group, and no case with a moved
       site is run.
   * - R12-10
     - At placement the spare cells take 2.09% of the placed cells (Design Plan, section 7.5), and the plan
       comes within 2% only through the growth of 16.5% that release 1.1 had after placement. If the tree
       and the repair added 3%, the share would be 2.03%, and the growth at which it reaches 2% is 4.6%.
     - medium
     - The spare cells are unchanged. The target is judged on the final layout by the spare report in make
       signoff, and the figure at placement is given for information only.
     - The spare report of runs 26 and 27.
   * - R12-11
     - A rerouted met3 net that fails the antenna rule takes the nearest lattice diode, up to about 52 um
       from the gate, which adds about 13 fF of wire and 0.98 fF of diode. An ``xor2_1`` net at its median
       load has 9.6 fF of headroom and a ``buf_4`` net at its 435 um reach has none, so both go over 0.5 ns.
     - medium
     - Open. The change stage bridges in metal any violation left after routing, and the diode rule of
       Design Plan section 7.8 is unchanged, so a fix that takes a diode must first check its driver's
       headroom.
     - None.
   * - R12-12
     - A sink moved onto a spare flop's leaf is timed at tt. The rule covers ``clkbuf_16`` (110 ps) and
       ``clkbuf_8`` (85 ps), but leaf sizing may pick ``clkbuf_4``, whose 2.8 to 2.9 ns/pF leave it 35 to
       38 ps, so one limit cannot serve every size. With 40 fF a ``clkbuf_8`` leaf at 110 ps reaches 174 ps,
       and a ``clkbuf_4`` leaf at 85 ps reaches 197 ps.
     - medium
     - The leaf of each group's spare flops drives them alone (R12-03), so it is light, in place of a limit
       on a shared leaf. The final stage holds these leaves to 120 ps at tt.
     - The route check's clock-pin row at tt and the spare leaves of the clock figures of the release run
       (run 26).
   * - R12-13
     - A spare flop is put on a chain. Full scan needs every used flop on a chain, but the chain coverage
       check fails when a ``spare_`` flop stands on one. The groups hold no falling-edge lockup flop, so a
       spare can only go between two chain flops of its own domain.
     - medium
     - The check fails on a spare flop on a chain by design. A fix that stitches one writes its own chain
       order (Design Plan, section 7.7), and must then also rename the flop out of the prefix or change the
       check with that order. The check itself stays open.
     - ``make check-floorplan-selftest`` (a spare flop on a chain fails).
   * - R12-14
     - A tap on a weak driver. The branch is set per master at the median load, so an ``xor2_1`` net above
       10.6 fF allows none. ``nor3_1`` and ``nor4_1`` drive 7.9 and 4.5 fF at the limit, so a ``nor4_1`` net
       with one ``inv_1`` sink (2.24 fF) and the ``buf_4`` pin (2.41 fF) is over before any wire. The
       fallback needs a spare of the same kind, and the groups hold no ``xnor2``, ``nor3`` or ``nor4``.
     - low
     - Open. The tap drivers of Design Plan section 7.3 keep one branch per master.
     - None.
   * - R12-15
     - A fix takes the buffer of a full lattice site. ``conb_1`` has no diffusion area in the kit's LEF, so
       with two ``buf_4`` gates on the tie net 124 um of met3 passes the side-area ratio of 400, and with the
       lean site's buffer alone only 62 um. If the tie route runs through the taken buffer's pin, cutting it
       leaves the lean buffer's input floating.
     - low
     - Open.
     - The change stage's antenna check and the antenna check of the trial's sign-off (run 28) cover the
       trial's nets only.
   * - R12-16
     - The reaches assume a 5 fF end pin, but group inputs are larger (``nand2_4`` B 8.84 fF, ``inv_4``
       8.97 fF, ``xor2_2`` A 9.06 fF). A lattice ``buf_4`` reaches a ``nand2_4`` in 420 um, not 435 um, and
       only 384 um when it feeds two group inputs.
     - low
     - Open. Design Plan section 7.2 gives the reaches to a 5 fF end pin.
     - None.
   * - R12-17
     - Not every spare pin is on li1. RESET_B of ``sdfrtp_4``, SET_B and SCE of ``sdfstp_2`` and B of
       ``xor2_2`` are met1 pins in cells that have met1 inside, so a fix reaches them without ``mcon`` and
       must route round the cells' met1.
     - low
     - Design Plan section 7.8 lists the met1 pins.
     - None. The trial edit of run 28 joins inverter pins only.

3. Release 1.2: faults at the ports
===================================

P12-01 to P12-06 were found on release 1.2 by driving its ports against the Interface Specification, with
the reset crossing P12-06 found by reading the RTL. Each has a bench test that failed on release 1.2 and
passes on the RTL that carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P12-01
     - A buffer write met by ``rst_vec_n`` 55 to 105 ns after its accept ended in ERROR and had still
       changed the word. The vector half made the access, and the same reset cleared the acknowledge
       toggle before the fabric half saw it.
     - high
     - The vector half answers every request, with an error bit held with the acknowledge toggle, and
       decides on its own clock edges from a synchronized level of its reset. The toggles are cleared only
       while both ``rst_vec_n`` and ``rst_ahb_n`` are low, and a write already taken is kept until the
       buffer takes it. Interface Specification section 1.2 gives the outcomes.
     - ``reset`` (50 writes swept over the window, each ERROR with the old word or OKAY with the new).
   * - P12-02
     - An ALIGN during a burst made the source path forget that burst's end, so the next burst was stamped
       behind words still in the source FIFO and all its words were dropped at the DAC side.
     - high
     - The previous burst's end is kept across an ALIGN (sections 3.2 and 3.5).
     - ``late`` (ALIGN 45 to 120 samples into a 300-word burst, 600 words played, DAC_LATE clear).
   * - P12-03
     - After more than 32,768 samples without an ALIGN, the kept end of the previous burst counted as
       later than a new target under the modular comparison, and a zero-offset source played about
       0.33 ms late.
     - high
     - The end is forgotten once the newest index reaches it (section 3.5).
     - ``wrap`` (32,800 and 40,000 samples without events, stamped at the target, not late).
   * - P12-04
     - A bus write to a capture sum waited for a cycle without a write-back in which no update of the same
       sum was in flight. With records back to back it waited 733 to 2,978 cycles.
     - high
     - A bus access enters the averager in any cycle without a record word and passes its stages as an
       update does, so the forwarding orders it against the updates of its sum.
     - ``bus`` (2- to 8-word records back to back, 2 to 16 wait states, final sums).
   * - P12-05
     - A waveform-buffer access waited while an odd first point of a waiting burst still needed its
       port-0 start word, up to 1,617 wait states.
     - high
     - The start word is taken from the port-0 register in the cycle it lands or from the held upper half
       of the last word, so port 0 is free after the start read.
     - ``bus`` (odd-start bursts waiting with ``LEAD`` 1,400, 2 to 16 wait states, every point checked).
   * - P12-06
     - The sample reset cleared the vector-side FIFO halves asynchronously, so registers reset by
       ``rst_vec_n`` alone could take a mix of old and new bits from them. The bridge and shadow-copy
       toggles had the same form through the reset pairs.
     - medium
     - The vector halves are cleared on ``clk_vec`` edges by ``smp_reset_active`` and send the sample
       domain a pointer copy cleared at once. The handshakes take the reset that is asserted only while both
       domains are in reset. Design Plan section 2.2 lists the reset crossings. The acknowledges that the
       bridge's vector half sampled from logic that ``rst_vec_n`` resets were left by this fix and are
       finding PR-04.
     - Bound check on the FIFO halves in ``sim-bench-checks`` (``reset``), and the sign-off's crossings
       check.

4. Faults left by the port-fault repairs
========================================

PR-01 to PR-05 were found on the RTL and layout that repaired P12-01 to P12-06 (commit ec28476, run 41), by
driving the ports against the Interface Specification, by reading the RTL and by comparing the layout's
figures with release 1.2's. Each RTL case has a bench run that failed on that RTL and passes on the RTL that
carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-01
     - A burst whose end lay 32,768 or more samples ahead was forgotten in the cycle after its take, because
       the end was compared as a 16-bit index, and the next burst was stamped inside it. With ``LEAD`` 20,000
       and SRC_LEN 14,999 a second burst 90 samples later was stamped ten samples before the first one's end
       and all its 15,000 words were dropped at the DAC side.
     - high
     - The end is kept as its exact distance beyond the floor and ordered against the target and the floor on
       that line (Interface Specification section 3.5).
     - ``far_end`` (both cases of the finding, second burst at the first one's end with LATE, every word
       played, DAC_LATE clear).
   * - PR-02
     - A bus access that the bridge kept across the vector reset selected its buffer's port in every cycle of
       the reset, because the units granted it from registers that the reset clears, and the select rose at
       the asynchronous assertion. A kept capture-sum read was read three cycles running, and a kept waveform
       write was written twelve times and more.
     - high
     - The grants and port selects of the averager and the source address unit also need a register that the
       vector reset clears (Design Plan section 2.2).
     - ``reset`` with ``reset_bus`` at its end, and the SRAM reset assertions of ``sim-bench-checks``.
   * - PR-03
     - A sample reset cleared the capture FIFO's write pointer at once, and the pointer could reach the
       vector domain one edge before ``smp_reset_active``, so a record took a word of the previous lap (index
       44,886 after 44,901). The source FIFO's read pointer had the same form.
     - high
     - The sample halves' pointers are held, never cleared, by the sample reset, and the source FIFO's halves
       clear each other by a handshake of synchronized levels (Design Plan section 2.2).
     - ``smp_reset_race`` at 100 and 25 MHz, with the level held one edge late.
   * - PR-04
     - The bridge sampled the buffers' acknowledges from logic that ``rst_vec_n`` clears between edges, so an
       assertion in the setup window of the write edge could stop the write and still let the bridge answer
       OKAY.
     - high
     - The answers come from registers of the link reset, and the bridge confirms each for three cycles
       against its reset level. An overtaken write is read back after the release and written again only
       when the word differs, and an overtaken read is withdrawn (Design Plan section 2.2).
     - ``vec_reset_race``, with the acknowledge held at 1 over the edge after the assertion.
   * - PR-05
     - The layout of run 41 drew 222.31 mW at the bench workload against the target of 220 mW, its slow
       timing model's ``clk_vec`` insertion lay 0.156 ns from the flat block's mean against 0.150 ns, and its
       ``clk_vec`` skew was 0.762 ns at ss and 0.296 ns at ff, worse than release 1.2's 0.571 and 0.242 ns.
     - medium
     - The tree builder runs without its data-path mode, which had split leaves on that placement (914
       ``clk_vec`` leaves against 735). The strips beside the outer macro columns get tree parts of their
       own, so their registers no longer hang on leaves fed across an SRAM. The builder's transition is 0.20
       ns at ss, which makes leaves of about 25 registers (Design Plan section 2.4).
     - Runs 46 and 47: 216.18 mW, the slow model's ``clk_vec`` insertion 0.011 ns from the flat mean, and
       ``clk_vec`` skew of 0.366 and 0.152 ns (still over the plan's 0.30 and 0.15 ns, pending).


5. Faults left by the reset-crossing repairs
============================================

RX-01 and RX-02 were found on the RTL, bench and layout of the reset-crossing repairs (commit 5672ef6, run
46), by driving the ports against the Interface Specification and by the final floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RX-01
     - A buffer word written, then ``rst_vec_n`` pulsed low for one to three vector cycles within a cycle of
       the OKAY, then the same word written again at once with new data stopped the run: the bound SRAM
       check flagged the second port-0 write as a write kept across the reset that landed twice. The RTL
       served both writes and the word read the new data.
     - medium
     - The check counts the writes that the bridge hands to the vector domain and flags a second write of a
       word only when no new hand-off of that word came after the first.
     - ``reset`` (rewrite of capture sum 456 and waveform word 456 of every channel after resets of one,
       two and three cycles) with the bound checks of ``sim-bench-checks``, and the case copy of the bridge
       ``tests/cases/bridge_rewrite_always``, on which ``vec_reset_race`` fails the check.
   * - RX-02
     - The final layout of run 46 filled 0.691 of the core less the macros against the flow's ceiling of
       0.680: the coincidence unit of the repairs synthesized to 40,938 against 32,914 um2 a channel.
       Routed hold repair also padded 1,259 ends that met its margin with 2,091 buffers.
     - medium
     - The coincidence unit computes the source start with one subtraction, a decrement and a 16-bit compare
       in place of five adder copies, and the routed hold repair keeps to its margin.
     - Final floorplan check of run 48 (0.676) and of the record run 53. Open: on these layouts the routed
       repair leaves slew misses (run record of runs 48 to 53).
