Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the plan or the specification took, and the test or run that covers
it. Rows R1 to R13 come from the review of the plan. Rows F1 and F2 come from
a second reading of the plan and requirements for cable faults and early ends.
The results of these tests and runs are in the table at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Splitting the two predictor lanes between H1 and H2 sends about 100
       nets a cycle across 845 um of macros that block met1 to met4, because
       lane 1's previous sample is lane 0's sample of the same beat and the
       choice needs both lanes' sums.
     - high
     - Both predictor lanes and all per-channel state stay in the strip. Each
       channel gets the SRAM wrappers and one 4:1 read multiplexer. The lanes
       split only after the residuals (lane 0 coder in H1, lane 1 in H2).
     - First placement: congestion map and region densities from the
       floorplan check.
   * - R2
     - With that split H1 and H2 start at 55 to 74% density and the strip at
       about 20%. Taps, tree and repair add 7 to 10 points, and 74% does not
       route on met1 to met4.
     - high
     - The R1 allocation, and every region at 50% or less at the start, the
       strip's north end below 40%.
     - Floorplan check on the first placement; first global route without
       overflow.
   * - R3
     - Port 0 of the macro uses two edges. With all macros in R0 the clock
       pins lie 700 um apart, and a 20 um column gap cannot take 40 side nets
       per row pair. The unused port's tie-offs face blocked gaps.
     - medium
     - West column in MY or R180, east column in R0 or MX, a 60 um column gap
       blocked for cells, tie cells in the west gap's rows and in the strip.
     - Floorplan check (orientations, gaps); first global route at the gap
       mouths.
   * - R4
     - A reset of the slice alone restores the credit counters to 8 while the
       serializer FIFO still holds words, so eight more words go into a full
       FIFO and the lane stays over-committed.
     - high
     - ``rst_n`` also resets the serializer's lane FIFOs and credit return
       (integration notes). The minimum reset length covers the pipelines and
       the credit loop.
     - Testbench reset run: reset alone in mid-traffic with a stalled lane,
       serializer model reset with ``rst_n``, credit accounting assertion,
       access in the first cycles after reset. Link model: the variant without
       the serializer reset shows the over-commit.
   * - R5
     - A frame dropped on overflow leaves the next frame starting inside a
       block pair, the receiver loses x[d-1], the line store holds samples
       that the receiver never got, and a lane starved alone diverges from
       the other.
     - high
     - Joint admission to both FIFOs. An overflow discards the rest of the
       firing on both lanes with an abort word, the loss is counted, and the
       next firing is coded without the previous one.
     - Testbench starvation run: one lane and both lanes; the decoder
       resynchronizes at the next firing; status counts match.
   * - R6
     - In the first firing after reset the y-based sums are built from
       unwritten words, so the choice depends on the memory's start state,
       and the four-state X reaches the lane valid.
     - high
     - Read data at a depth that is not valid is forced to zero, and the
       y-based sums are held at their maximum there.
     - Gate-level runs from random and all-ones starts; four-state run after
       reset with no unknown control output; first-firing case of the
       testbench.
   * - R7
     - With back-to-back firings at B = 10 a block is overwritten two cycles
       before it is read, and a stagger that only spreads completions lets a
       channel wait 22 cycles against 16.
     - high
     - Aligned block boundaries with two buffers per channel and lane, and a
       minimum gap of 32·B + 64 cycles derived from the schedule; an early
       firing is refused.
     - Workload at the minimum gap; short firing; early firing at G - 1 and G.
   * - R8
     - At the end of a firing the partial blocks and up to 31 bits stay in the
       accumulator, so the frame cannot close and a status frame waits.
     - medium
     - The end event flushes the partial blocks, pads to a word and closes the
       frame before any status frame. The trailer carries the beat count.
     - Firings of 768, 500 and 2 samples; status request right after a
       firing.
   * - R9
     - Writing start, header, CRC and end words through the lane FIFOs refuses
       packer words for about four cycles at each frame boundary, so the
       accumulator would need 123 bits.
     - medium
     - Overhead words are inserted at the lane side of the FIFOs, which take a
       packer word in every cycle.
     - RTL assertions: accumulator fill at most 63 bits, no refused FIFO write
       outside a discard.
   * - R10
     - Samples decoded over beats offered reads 2.0 for a half-rate run or a
       slow drain, and compressible data never loads the lanes.
     - medium
     - Random data (raw blocks) at full rate with minimum gaps; samples over
       firing cycles; lost samples as their own figure; drain latency
       asserted.
     - Testbench workload run.
   * - R11
     - A per-channel gate that drives both lanes' flops spans both channels,
       about 1 mm apart, which puts the insertion delay at 3.4 to 3.7 ns
       against 3.5.
     - medium
     - Every gate drives one region: 16 in the strip and 16 per lane in the
       channels. The clock enters on the south edge below the strip.
     - Insertion delay and skew from the first clock tree, measured by the
       project's script.
   * - R12
     - The logic budget of 11.5 ns ignored the scan flop's 0.76 ns
       clock-to-output, its 0.45 ns setup and the derates, which leave about
       10.2 ns.
     - low
     - The budget is taken from the slow-corner Liberty.
     - Placed timing at the slow corner.
   * - R13
     - The tools count macros in utilization (about 80%), and the first plan
       counted blocked gaps as open rows.
     - low
     - Utilization is defined over the rows open to placement and computed by
       the floorplan check, which also records the sign-off figure. The core
       is set by coordinates.
     - Floorplan check.
   * - F1
     - A frame corrupted on the cable leaves the slice's line store full, so
       the next firings are coded against samples that the receiver never
       got. Their CRCs are good, but they decode wrongly for as long as blocks
       use y.
     - high
     - ``CONTROL.CLEAR_HISTORY`` sets every valid depth to 0, and the receiver
       must write it after a bad frame (integration notes). The header's
       ``history`` bit shows whether a frame used the previous firing.
     - Testbench history run: a frame discarded at the receiver,
       ``CLEAR_HISTORY``, next firing decodes with ``history`` = 0.
   * - F2
     - The header leaves before a firing that ends early is over, so it cannot
       hold the short length. A decoder that takes the last blocks' length
       from the header loses alignment and accepts wrong samples with a good
       CRC.
     - high
     - The trailer word, covered by the CRC, carries the beats accepted. The
       decoder takes every channel's length from it.
     - Testbench early-end run: a firing ended by a register write after 376
       samples per channel decodes exactly.

Release 1.1 clocking
--------------------

Release 1.1 adds 135 clock gates for power: one on each macro's clock, and
gates on register banks that are written on a small share of cycles
(doc/physical.rst, Clocking). The new clocking was reviewed against the
requirements alone, by working concrete cases through it, before the RTL
was released. Rows C1 to C6 are its findings and C7 a finding of the first
routed trial. The cases that showed no fault included back-to-back reads and
writes of one macro, reset in mid-firing, the coder's copy, sum, total and
transfer sequence with back-to-back requests, the gating setup and hold
checks and glitches in scan capture.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - In scan capture a macro whose select register was scanned in as 1
       performs a read or write, and the capture flops take its output. The
       cones that end at the macro inputs are observed only through it.
     - test
     - No change. The macros are deselected in shift only, as in 1.0, and
       test generation must model the macro or leave those cones out
       (doc/physical.rst, Clocking). Not covered by a project test.
     - Scan shift through every chain of the final netlist
       (``make scan-shift-final``), which covers shift only.
   * - C2
     - The frame record gates and the predictor's channel gates have no reset
       term, so a reset leaves those registers stale (unknown after power-up).
     - function
     - No change. The records have had no reset since 1.0: the lane sequencers
       read only records between head and tail, which reset to equal values,
       and a record is written at its admission before it is read. At a
       channel's first beat of a firing the predictor takes zeros in place of
       its stored state, and that beat writes the state.
     - Four-state run from unknown registers (``make fourstate``); the
       ``resets`` bench runs.
   * - C3
     - With the gate as the last stage, the macro pins arrive one gate delay
       after a leaf. The pins had arrived at about 3.26 ns, 0.24 ns under the
       limit.
     - timing
     - The tree stage moves a gate onto the net ahead of its leaf buffer
       where that brings ``clk0`` nearer the registers' mean arrival
       (doc/physical.rst, Clocking). The arrival at each ``clk0`` is
       measured on extracted wires.
     - ``make clock-skew`` (every register and macro clock pin, ss).
   * - C4
     - The plan's equation for the gate put the test enable outside the latch,
       so a model written from it would glitch when ``scan_en`` changes while
       the clock is high.
     - test
     - The cell latches the enable ORed with the test enable. The description
       in doc/physical.rst says so, and the sign-off times both alike.
     - The sign-off's ``gating`` slack in func and shift.
   * - C5
     - The plan did not say where the macros' second port is clocked.
     - power
     - Port 1 is unused: ``clk1`` is tied low and ``csb1`` high, as in 1.0.
     - The sign-off's power report (no activity on ``clk1``).
   * - C6
     - The plan's count of gated registers (about 2,700) was low; the banks
       add up to more than 3,180.
     - estimate
     - Recounted from the RTL: 3,228 registers in the new banks.
     - The sign-off's power figures before and after (runs/17).
   * - C7
     - Gates on the macros' nine address registers: each bank was spread over
       about 900 um, the builder put three levels under each gate and
       balanced the tree to that branch, and the insertion delay reached
       3.842 ns.
     - timing
     - The address registers stay enable flops on the free tree.
     - ``make clock-skew`` on the routed trial (runs/17).

Release 1.2 spares and clock entry
----------------------------------

Release 1.2 places spare cells in A0's base layers so that a later change can
be made in metal only, and moves the clock pin to shorten the tree
(doc/physical.rst, Spare cells and Clocking). The plan was reviewed twice
against the requirements alone. Rows S1 to S5 are the first review's
findings, which the plan took in before it was built. Rows P1 to P9 are the
second review's, which worked area, reach, clock, scan and metal-only cases
through the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Spare flops with a tied clock and outside the chains stop the
       placement stage's constraint check, fail the insertion script and
       the floorplan check, and could not be used without adding load at a
       leaf.
     - high
     - Spare flops have only D tied. CLK is on the clock, so the tree
       builder balances them as sinks, and they are stitched into the scan
       chains with the other flops.
     - Floorplan check (every scan flop on a chain), ``make spare-report``,
       ``make scan-shift-final``, ``make clock-skew``.
   * - S2
     - A hand-built trunk leaves the gated branches unbalanced.
     - timing
     - Only the clock pin moves. The tree builder builds the whole tree from
       it, with the gate-strength and SRAM-gate steps of 1.1.
     - ``make clock-skew`` and the sign-off's clocks check (runs/20).
   * - S3
     - H1 starts at 49.7% and cannot take its spares under 50%.
     - area
     - Spares are budgeted by region. H1 is one routing step taller, and the
       outline is derived again with the spares counted.
     - Floorplan check, region densities with the spares (runs/20).
   * - S4
     - A metal-only change cannot add a diode, so an antenna on a rerouted
       net could not be mended.
     - high
     - Two diodes in each group, and the metal-only stage mends an antenna
       with a spare diode or a layer change.
     - The rehearsal of the metal-only stage (runs/21).
   * - S5
     - Spares could not mend a hold miss in metal.
     - timing
     - A delay cell (``dlygate4sd3_1``) in each group.
     - The rehearsal puts a spare delay cell into a register-to-register path
       (runs/21).
   * - P1
     - A metal-only change that alters the function fails a sign-off that
       freezes the logic and compares the netlist with the released RTL.
       The rehearsal keeps the function, so it never shows this.
     - high
     - A real functional change drops ``logic`` from the stage's
       ``[frozen]`` list and points ``files.synth`` at the netlist of the
       changed RTL, whose testbench must pass. The stage's configuration
       says so. A functional change is not rehearsed.
     - Not covered; listed in the README.
   * - P2
     - The database refuses a new connection to a dont_touch instance or
       net, so a spare could not be rewired, and a later global connection
       might skip the spares' supply pins.
     - medium
     - The metal-only stage lifts dont_touch from exactly the spares and tie
       nets that an edit touches and sets it again. The layout tool
       connected the supplies of every spare (the placement stage's supply
       check).
     - Placement stage supply check; the rehearsal (runs/21).
   * - P3
     - Spare flops in the west gap become the clock's farthest sinks, about
       200 um beyond H2's west end, and the west gap holds no register
       logic that they could serve.
     - timing
     - The west gap's groups have no flops. On the first routed trial the
       flops there took the insertion delay from 3.737 ns to 4.063 ns.
     - ``make clock-skew`` (runs/20).
   * - P4
     - With H1 one step taller, a die at 45.0% starting utilization is
       higher than 1.35 times its width, and the narrowest die within 1.35
       starts below 44.5% if the plan's group count is low.
     - area
     - The strip is widened until the height is within 1.35 times the
       width. With the spares counted the outline starts at 44.7%, within
       the floorplan check's 44.5% to 46%.
     - Floorplan check (runs/20).
   * - P5
     - A spare flop on the free clock cannot become a register behind a
       clock gate without a recirculating mux, and a group has only one mux.
     - function
     - One of each group's two flops is an enable flop
       (``sedfxtp_1``) with its enable tied high.
     - ``make spare-report`` (the enable on the group's high tie).
   * - P6
     - A hold fix on a whole port bus needs more delay cells than lie within
       reach of the sample-bus or lane port flops.
     - timing
     - No change. A bus-wide fix at the ports is a base-layer change; the
       port paths keep their hold margin at ff in the sign-off.
     - Sign-off hold slack at ff (runs/20).
   * - P7
     - After a metal-only fix to A0 it is not stated which A0 database B0
       starts from.
     - process
     - B0 runs on the latest signed-off A0 database, metal edits included,
       and uses no spare of its own (doc/integration.rst).
     - Not a test; integration notes.
   * - P8
     - With one group beside each macro row, cells at the ends of the west
       gap lie about 216 um from the nearest spare.
     - low
     - Two groups without flops beside each macro row in the west gap.
     - ``make spare-report`` (reach by type).
   * - P9
     - A spare's open output has no contact above local interconnect, so
       using it adds a contact and metal. A freeze that counted that contact
       as a base layer would refuse every use of a spare output.
     - low
     - The base layers end with local interconnect. The sign-off's
       ``base_layers`` item compares the cells, fillers and their places.
     - The rehearsal's buffer insertions under ``[frozen]`` (runs/21).


Release 1.3 stepping A1
-----------------------

Release 1.3 makes a change of function in metal on A0's base layers:
stepping A1 reports a credit that the serializer did not owe in status word
S3 (doc/specification.rst, Status frames). The plan of A1 was reviewed
against the requirements alone, and rows A1 to A5 are that review's findings,
which the plan took in before the stage was changed. The edit list
(``eco/a1/edits.tcl``) was then reviewed once against the requirements, and
rows E1 to E6 are its findings. E2 and E3 came from the stage's first routing
trials rather than from the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - The released stage destroys the whole route of every touched net,
       routes on met1 to met4, cures antennas by hopping layers, and the
       router moves untouched nets (75 rerouted for 15 edited in the
       rehearsal). With via3, met4, via4 and met5 frozen, A1 fails its
       frozen check.
     - high
     - The stage routes only the new connections, in a session of its own
       from the DEF, on met1 to met3, with every other net's wire held as
       special wiring, and splices the routed wires back. A net that gains
       a pin keeps its whole wire and gets a branch. A net that loses a pin
       is routed again only if its wire lies on met1 to met3, or the stage
       stops. No antenna cure by the router.
     - ``[frozen] layers`` in A1's sign-off and in the flop rehearsal.
   * - A2
     - B0 of 1.3 configured as in 1.2 (the released RTL, bench and netlist)
       fails on A1: S3[1:0] is 11 after the resets run's extra credits, and
       equiv and rtl fail on the lane data and the status CRC.
     - high
     - ``cmpr_b0`` takes A1's design description, the patched RTL's netlist
       as ``files.synth`` and A1's DEF as its start, and ``make b0`` takes
       A1's folder and kit.
     - B0's whole sign-off on A1.
   * - A3
     - Synthesis keeps constant registers, so ``snapshot[3][0]`` and
       ``[1]`` already stand in A0 as flops loading 0. Spare flops standing
       for them would leave same-named registers loading 0.
     - high
     - The snapshot flops' D pins move from the constant to the flags, and
       the spare flops hold only the flags. A trial shows that equiv pairs
       a spare flop with its RTL register.
     - equiv and rtl on A1; the trial in runs/23.
   * - A4
     - The stage set dont_touch on every edited spare, while spare flops
       have none in A0, and its search for free spares never returned a
       flop because their scan input is on a chain.
     - medium
     - The stage sets each cell's and net's dont_touch back as A0 has it
       and checks it, and a flop is free when its data and enable pins are
       on its group's ties, whatever its scan input is on.
     - The flop rehearsal (an ``sdfxtp_1`` and a ``sedfxtp_1``) and A1.
   * - A5
     - Rules stated as "in one cycle" meet in internal cycles: a
       ``CLEAR_COUNTERS`` write at port cycle P clears in P+2 and a credit
       at C sets in C+1, so a testbench written from the text expects the
       wrong outcome for a credit at P+1.
     - medium
     - The specification and the interface notes state each rule in port
       cycles.
     - The bench's overflow test sweeps the credit from -2 to +3 cycles
       around the write.
   * - E1
     - The flags' clear comes from the ``clear_counters`` register in the
       register unit, about 420 um from the lanes' groups, and a long new
       met3 wire into one gate input breaks the side-area antenna ratio.
     - medium
     - A spare diode of the same group joins the clear's branch at the gate.
     - The stage's antenna check and the sign-off's antenna check on A1.
   * - E2
     - Lane 0's nearest group (28) sits among the counter's own wires. The
       router left 57 markers there in three calls with every other wire
       held.
     - medium
     - Lane 0 takes group 41, one of the two groups placed for the credit
       counters; the router then left none.
     - The stage's held routing (runs/23).
   * - E3
     - The gates load the credit counter's register outputs, which sit on
       the one-cycle credit loop, with branches of up to 320 um.
     - timing
     - No change. The loop's slack is read before and after.
     - Setup slack of the credit loop at ss, A0 and A1 (runs/23).
   * - E4
     - A spare flop's output is also its scan chain's link, so the flag's
       new load hangs on a scan path, and a flop used in metal could be
       taken off its chain by mistake.
     - medium
     - The flag only adds the snapshot flop's D pin to the net. The spare
       report checks that each used flop keeps its clock, scan enable and
       chain links.
     - ``make a1-scan-shift`` and ``make a1-spare-report``.
   * - E5
     - The spare flops have no reset and a plain clock, while the RTL's
       flags reset synchronously; a flop left at X after reset would put X
       into the status CRC.
     - high
     - The enable flop loads 0 whenever the slice is in reset or
       ``CLEAR_COUNTERS`` is high, from one NOR of the reset's inverted copy
       and the clear.
     - equiv and rtl on A1, the four-state reset run on A1's RTL, and the
       sign-off's gate-level runs.
   * - E6
     - The send condition is not a net of A0. The lane flop's D net is send
       and out of reset, which differs from send during reset.
     - low
     - The difference falls where the flag is loaded with 0 anyway, so the
       D net stands for send.
     - equiv on A1.

Release 1.4 the 100 MHz grade
-----------------------------

Release 1.4 adds a part for 12.5 MS/s transducers: A1's function built from
the RTL at 10 ns (level ``cmpr_100``), in A0's outline and on B0's pins. The
plan of the grade was reviewed against the requirements alone, and rows G1
to G5 are that review's findings, which the plan took in before the flow was
run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Budgets taken as B0's share of a shorter period (5.0, 5.44 and
       5.0 ns) assume that the whole of the top's side scales with the clock.
       B0's routes to the serializer beside the cable pads do not, so the top
       would be about 0.25 ns short on the credits and lanes. The sample
       bus already takes about 5.0 ns from its pin to its register in B0,
       against 4.375 ns left at a 5.25 ns budget.
     - high
     - The grade's budgets are A0's scaled by 10/12.5 plus B0's route
       growth: 5.25 ns on the sample bus, 5.68 ns on the credits and
       5.25 ns on the lanes, with reset and scan kept at 5.0 ns. The sample
       bus path is traced to its cause before anything is resized.
     - The grade's sign-off at its locked budgets; the sample bus path
       before and after (runs/27).
   * - G2
     - The budgets count from the mean clock arrival at the port registers,
       and the top balances its own port flops to B0's (2.88 ns at ss). A
       new tree can land 0.4 ns away, and the sign-off cannot see it,
       because its reference moves with the grade's own mean.
     - medium
     - The grade's mean arrival at its port registers stays within 0.3 ns
       of B0's at ss, tt and ff, measured by the same script on both.
     - ``make grade-arrival`` on the grade's final layout.
   * - G3
     - The macro's clock limits (pulse width 0.978 ns, period 1.956 ns,
       typical only) derated by the library's worst ss/tt ratio of 5.43
       need 5.31 ns of high and low time against a 5 ns half period, while
       the sign-off derates the macro by 10% only.
     - medium
     - The SRAM estimate derates the pulse width and period as it derates
       the read arc, measures the clock's high and low times at every
       macro pin, judges the design's ratio and reports the worst ratio as
       an open item.
     - ``make grade-sram`` (``make sram-ss-estimate`` on the grade's final
       layout).
   * - G4
     - If ``cmpr_b0`` includes ``cmpr.limits.toml`` as well as its own
       limits, A0's port entries match first and bind again, and a B0 SDC
       that slips back to A0's figures passes. Releases up to 1.3 hold no
       copy of the new locked files, so the lock check fails on their
       commits.
     - medium
     - ``cmpr_b0`` includes only ``cmpr_b0.limits.toml``. Releases up to
       1.3 are rebuilt from their commits without the lock folder beside
       the clone, as their records were.
     - B0's whole sign-off under its own limits (runs/26).
   * - G5
     - The grade is judged by the locked bench with A1's bench patch, but
       the patch was an ordinary project file, so an edit that eased a
       latency or credit check would pass both the lock and the bench.
     - medium
     - ``eco/a1/bench.patch`` is locked with the bench.
     - The sign-off's lock check in CI and in every whole sign-off.

Release 1.5 the 384-sample derivative
-------------------------------------

Release 1.5 adds a lower-cost part for firings of at most 384 samples a
channel: A1's function with ``MAX_LENGTH`` 384 on eight 1 KB line store
macros, in an outline of its own (level ``cmpr_384``). The plan of the
derivative was reviewed against the requirements alone, and rows M1 to M3
are that review's findings, which the plan took in before the flow was run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - With A0's margins and gaps, 1.3:1 gives a strip of about 417 um and
       channels of about 134 to 145 um. With both coders in the strip it
       starts near 59% against the 50% region limit, and a wider strip
       drops the utilization to about 40%.
     - high
     - The region allocation is derived before placement: each channel
       keeps seven of its lane's sixteen residual chains, each with its own
       clock gate, and a local selection, which brings the channels to
       about 40% and the strip to about 48%.
     - The derivative's floorplan check on its first placement (44.5% to
       46%, height over width 1.25 to 1.35, every region at 50% or less);
       the first global route with no overflow.
   * - M2
     - If the bench patch changes only ``MAX_LENGTH``, the locked bench's
       literal lengths become illegal writes that the RTL and the model
       both ignore and count, so the length cases quietly shrink, and the
       model check's decoder refuses lengths above ``MAX_LENGTH``.
     - medium
     - Each literal length is mapped into the derivative's range (768 to
       ``MAX_LENGTH``, 500 to 300), the bench fails when a write it means to
       be legal is refused, and the hunks are listed below with their
       intent.
     - The derivative's length and register runs log firings of 384, 300,
       384 and 2 samples and bubbles inside a 384-sample firing, with no
       unplanned protocol error.
   * - M3
     - The derivative's bench patch is an ordinary project file, so a later
       edit that eases a latency or credit check in it passes both the lock
       and the bench.
     - medium
     - ``eco/d384/bench.patch`` is locked with the bench at release 1.5.
     - The lock check in CI on the released patch.

The bench patch ``eco/d384/bench.patch`` applies after A1's bench patch.
Its hunks, with their intent:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hunk
     - Intent
   * - ``cmpr_model_pkg.sv`` @@ -5
     - ``MAX_LENGTH`` and ``RESET_LENGTH`` 384; the model's arrays, the
       decoder's header check and the beat counts follow from them.
   * - ``cmpr_tb.sv`` @@ -939 (receive)
     - Check the header's ``LENGTH`` field against the model when the word
       arrives, since a frame cut by a reset is never compared.
   * - @@ -1226
     - ``write_length``: a write the bench means to be legal fails the bench
       if the model counts a protocol error for it or does not take the
       value; ``protocol_events`` reads the count.
   * - @@ -1298
     - ``expect_length``: a firing has the expected ``LENGTH`` and all of its
       8·``LENGTH`` beats.
   * - @@ -1359 (``fire_short``)
     - The write that keeps ``LENGTH`` goes through ``write_length``.
   * - @@ -1405 (model self-check)
     - The round-trip lengths 768, 500, 768, 2, 36 become ``MAX_LENGTH``,
       300, ``MAX_LENGTH``, 2, 36.
   * - @@ -1524 (workload)
     - Every firing is ``MAX_LENGTH`` long and each later one is accepted
       exactly ``GAP_MIN`` after the previous end: full-rate 384-sample
       firings at the minimum gap, with throughput and lost samples
       reported as before.
   * - @@ -1591, -1657, -1676 (resets)
     - The round's ``LENGTH`` and both writes of 2 use ``write_length``; the
       write of 16 inside the reset window stays as it was.
   * - @@ -1692, -1744, -1780 (starvation)
     - The writes of 256, 2 and 6 use ``write_length``.
   * - @@ -1825 (descriptors)
     - The write of 2 uses ``write_length``.
   * - @@ -1930 (lengths)
     - 768, 500, 768 becomes 384 from reset with no write (the reset
       value), then 300, ``MAX_LENGTH`` and 2, each checked complete by
       ``expect_length``; the writes of 64 use ``write_length``.
   * - @@ -2003 (lengths)
     - The pause case's write uses ``write_length``; the bubbles case writes
       ``MAX_LENGTH``, checks 384 samples in 3,072 beats, and fails without
       a bubble.
   * - @@ -2020
     - ``check_length_status``: a status frame's S0 ``LENGTH`` and S2
       ``protocol_errors`` against exact values.
   * - @@ -2020 (registers)
     - The status requests are checked exactly: 384 and 0 errors at reset,
       100 and 10 errors after the illegal list (unchanged), 384 after the
       write of the legal maximum (mapped from 768). Writes of 386, 768 and
       770 each raise ``protocol_errors`` by one and leave ``LENGTH`` at
       384, and a full 384-sample firing follows.
   * - @@ -2066, -2082, -2091, -2100, -2129 (registers)
     - The writes of 32, 2, 32, 2 and 40 use ``write_length``.
   * - @@ -2154 (history)
     - The write of 96 uses ``write_length``.
   * - @@ -2217 (short)
     - The write that ends a firing, 768, becomes
       ``write_length(MAX_LENGTH)``.
   * - @@ -2263 (random)
     - The writes of 2 to 64 use ``write_length``; the random writes to
       addresses 0 to 3 stay as they were.
   * - @@ -2367 (overflow)
     - The write of 32 uses ``write_length``.

No check is removed or eased: the illegal list and every latency and credit
check are unchanged.

Release 1.6 stepping C0
-----------------------

Release 1.6 adds stepping C0 (level ``cmpr_c0``): A1's function with a
memory self-test of the eight line store macros and observation flops on
their input cones, in A0's die on B0's pins, as a full-layer stepping. Its
plan was reviewed against the requirements before the flow was run, and
rows T1 to T5 are that review's findings, which the plan took in.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A test started by ``CONTROL[2]``, which A1 ignores, would start
       during the locked bench's ``CONTROL`` write of 0xFFFC and about three
       times in each random run, and by a host writing 0xFFFF in the field.
     - high
     - ``CONTROL`` keeps bits [15:2] ignored. ``MEMORY_TEST`` at address 2
       starts the test only with the key 0xA5C in bits [15:4]; any other
       write there is ignored and counted, as in A1. The bench fails a run
       in which a write that it does not mean as a start starts a test.
     - The bench's register runs on C0 with A1's ``CONTROL`` and
       unknown-address cases unchanged and no unplanned test.
   * - T2
     - XOR taps made in synthesis sit on the inputs of the buffers that the
       flow puts beside the macro pins, so the 328 pin nets are observed
       only through the macros again; the check as first worded also lists
       tie nets and the clock nets.
     - high
     - The stage that inserts each pin buffer moves that pin's taps onto
       the buffer's output. The check walks signal nets through
       combinational logic and exempts clock pins and tie nets by name.
     - The observation check on C0's final netlist (none listed) and on
       A0's (the cones of row C1 listed).
   * - T3
     - Controller mutants (direction stuck at up, background stuck at
       solid, an address counter bit stuck) leave a good memory passing with
       the same duration and no flag.
     - high
     - The controller folds the address, write bit and data word of every
       access into a 4-bit signature, shown in S3[15:12] at done and
       computed by the model; the bench checks it on every test.
     - The mutants check on C0, with the controller's mutants listed as
       caught or, with their reason, as survivors.
   * - T4
     - A wrapper's compare and observation take about 900 to 1,000 um2, so
       H1 and H2 would start near 49.8% and 50.7% in A0's die; the first
       utilization bound lay outside the floorplan check's window.
     - medium
     - The estimate is restated from the kit's cell areas, and one
       channel's lane 1 block buffers with their gate move out of H2
       before the first placement. The bound is 44.5% to 46%.
     - C0's floorplan check on its first placement (every region at 50% or
       less).
   * - T5
     - C0 builds a new tree, and a mean port arrival far from B0's passes
       every check of C0 while the top loses the difference on the lanes
       and in hold on the inputs.
     - medium
     - The mean arrival at the port registers stays within 0.3 ns of B0's
       at ss, tt and ff.
     - The clock script's arrival check on C0's final layout against B0's.

The bench patch ``eco/c0/bench.patch`` applies after A1's bench patch and
was written from the specification's C0 section, not from the RTL patch.
Its hunks, with their intent (line numbers of the A1-patched files):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hunk
     - Intent
   * - @@ -35 cmpr_model_pkg.sv (after the credit overflow parameters)
     - Memory test sizes and timing: 8 macros, 512 words, 10,240 accesses, compare at P + 37 + i, done at P + 10,277, injected access 512.
   * - @@ -43 cmpr_model_pkg.sv (register addresses)
     - ``MEMORY_TEST`` at address 2, the key 0xA5C and the signature start value 0101.
   * - @@ -187 cmpr_model_pkg.sv (before the bit packer)
     - March C- access sequence over both backgrounds (solid, checkerboard) and the 4-bit signature fold, with sequence variants for the self-check.
   * - @@ -600 cmpr_model_pkg.sv (after length_write_t)
     - ``memory_test_t``: cycle of the start write, INJECT and MACRO.
   * - @@ -629 cmpr_model_pkg.sv (cmpr_model members)
     - Tests since reset, start writes that the bench means, count of unplanned starts, expected signature.
   * - @@ -636 cmpr_model_pkg.sv (cmpr_model::new)
     - Compute the signature by running the fold over the access sequence.
   * - @@ -663 cmpr_model_pkg.sv (cmpr_model::reset)
     - A reset forgets every test, so running, done, flags and signature read 0.
   * - @@ -717 cmpr_model_pkg.sv (after overflow_flags)
     - When a test runs (writes ignored P + 1 to P + 10,277), when start beats are refused (P + 1 to P + 10,276), exact S3[15:2] of a status frame at cycle t, and the MEMORY_TEST write rule (start, second start, no key, planned or not).
   * - @@ -787 cmpr_model_pkg.sv (write_register)
     - Address 2 goes to the MEMORY_TEST rule instead of the unknown-address count.
   * - @@ -934 cmpr_model_pkg.sv (packet, sample beats)
     - A start beat of any channel during a test is refused and counted in firings_refused.
   * - @@ -1106 cmpr_model_pkg.sv (check_status, locals)
     - The model's memory test results for the frame's snapshot.
   * - @@ -1128 cmpr_model_pkg.sv (check_status, S3 check)
     - A1's "S3[15:2] is 0" becomes the exact signature, fail flags, running and done of the model.
   * - @@ -431 cmpr_tb.sv (planned inputs)
     - Hide_packet, for the runs that show the unplanned-test checks fail.
   * - @@ -467 cmpr_tb.sv (receivers)
     - Measured status latency of idle lanes, for timed status frames.
   * - @@ -607 cmpr_tb.sv (update_decisions)
     - A granted firing with no start word on a lane with credit stops the run (the slice refused a firing that the model took).
   * - @@ -873 cmpr_tb.sv (status_frame, locals)
     - Model results for the immediate check below.
   * - @@ -912 cmpr_tb.sv (status_frame)
     - A status frame showing running or done for a test that the model does not have stops the run.
   * - @@ -1019 cmpr_tb.sv (drive_packet)
     - Hidden packet for the injection runs; a key write that the bench did not plan as a start stops the run.
   * - @@ -1373 cmpr_tb.sv (check_model, locals)
     - Access sequence for the self-check.
   * - @@ -1504 cmpr_tb.sv (end of check_model)
     - Self-check: 10,240 accesses, access 512 reads word 0 expecting 0, checkerboard words, 37 + 10,240 = 10,277, the fold gives the specification's 1000 and every variant folds to another signature.
   * - @@ -2465 cmpr_tb.sv (before finish_run)
     - Timed status frames, result and counter checks, planned start writes, and test_memtest: no-fault test (P + 2, P + 10,277, start beats at P + 10,276 refused and P + 10,277 taken, done and signature), refused start beats and second starts counted, status requests, LENGTH and CLEAR_* writes during a test, first firing after a test without history, injected tests (P + 1, P + 549, flag after CLEAR_COUNTERS, P + 10,278, start write in P + 10,277 ignored and in P + 10,278 taken, P + 2 with the last test's flag), reset during a test with starts in reset and in the two ignored cycles and a firing in the first taken cycle, injection on each of the eight macros read at P + 550 and ended by a reset (macro 3's start ends a firing).
   * - @@ -2556 cmpr_tb.sv (initial state)
     - Status latency starts at 0.
   * - @@ -2623 cmpr_tb.sv (before check_model)
     - Hide_packet starts clear; +inject=signature gives the model a wrong signature to show that the check fails.
   * - @@ -2639 cmpr_tb.sv (+test case)
     - +test=memtest.
   * - @@ -2646 cmpr_tb.sv (+then case)
     - +then=memtest, as C0_RUNS uses it ("+test=history +then=memtest").

No check of A1's bench is removed or eased. A1's ``CONTROL`` and
unknown-address cases stay as they are, and A1's check that S3[15:2] is 0
becomes the model's exact C0 value.

Results
-------

Every test and run of rows R1 to F2 was run on the layout of run 10, and
those of rows C1 to C7 on the layout of run 17, those of rows S1 to P9
on the layout of run 20 and its rehearsal in run 21, and those of rows A1 to
E6 on A1's layout of run 23 and B0's of run 24, and those of rows G1 to G5
on the grade's layout of run 28 and B0's of run 26, and those of rows M1
to M3 on the derivative's layouts of runs 30, 31 and 32, and those of rows
T1 to T5 on C0's layouts of runs 34 and 35. The bench runs
are those of ``design.json``; the whole sign-off is the one recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Result
     - Run
   * - R1
     - No overflow at the first global route after placement; the coder lanes
       stay in H1 and H2 and the predictor in the strip.
     - runs/06
   * - R2
     - H1 47.9%, H2 46.5%, strip 44.1% and north end 34.9% at the start. After
       the tree and repairs the router overflows 5 gcell edges against the
       tenth of met1 and met2 that it keeps back, none against the full
       tracks, and detailed routing ends with no marker.
     - runs/06, runs/10
   * - R3
     - Orientations and gaps pass the floorplan check; routing and DRC are
       clean at the gap mouths.
     - runs/06, runs/10
   * - R4
     - The ``resets`` runs pass with the credit accounting assertion and the
       serializer model reset with ``rst_n``. The link model shows the
       over-commit without the serializer reset.
     - bench, ``make model``
   * - R5
     - The ``starvation`` run passes on one lane and on both.
     - bench
   * - R6
     - The bench passes on the synthesized and the final netlist from three
       random starts and from all ones. The four-state run finds no unknown
       control output after cycle 3.
     - sign-off gatesim, ``make fourstate``
   * - R7
     - The workload runs at the minimum gap; the short and early firings of
       the ``lengths`` run pass.
     - bench
   * - R8
     - Firings of 768, 500 and 2 samples and a status request right after a
       firing pass.
     - bench
   * - R9
     - The accumulator and FIFO assertions hold in every run.
     - bench
   * - R10
     - 2.0 samples a cycle and no lost sample on random data at full rate.
     - bench, sign-off goals
   * - R11
     - Insertion delay 3.349 ns and skew 0.398 ns at the slow corner on
       extracted wires, once every clock gate is the strong cell.
     - runs/10, ``make clock-skew``
   * - R12
     - Setup slack +2.241 ns at ss in the whole sign-off.
     - runs/10
   * - R13
     - Starting utilization 43.3% over the open rows; the sign-off's own
       figure, which counts the macros, is recorded beside it.
     - runs/06
   * - F1
     - The ``history`` run passes.
     - bench
   * - F2
     - The ``short`` run passes.
     - bench
   * - C1
     - Not covered up to release 1.5; the scan shift of every chain passes
       on the final netlist of release 1.1. Stepping C0 observes the cones:
       its observation check lists none on C0's final netlist and lists the
       328 pins of A0's (row T2).
     - ``make scan-shift-final``, run 17; ``make c0-observe``, run 35
   * - C2
     - The four-state run finds no unknown control output after reset, and
       the ``resets`` runs pass with the gated banks.
     - ``make fourstate``, bench, run 17
   * - C3
     - The macros' clock pins arrive at 3.106 to 3.293 ns at ss (1.0: about
       3.26 ns); insertion 3.487 ns, skew 0.494 ns.
     - ``make clock-skew``, run 17
   * - C4
     - ``gating`` slack met in func and shift at every corner.
     - sign-off slack, run 17
   * - C5
     - The macros' Liberty power falls from 17.83 to 2.95 mW.
     - sign-off power, run 17
   * - C6
     - Power by class before and after in runs/17.
     - runs/17
   * - C7
     - Insertion 3.842 ns with the address gates, 3.414 ns without.
     - runs/17
   * - S1
     - 12,948 of 12,948 scan flops on 8 chains, the 74 spare flops among
       them; 12,956 clock pins reached; every spare flop's clock, enable and
       scan links as planned; scan shift through every chain passes.
     - ``make fpcheck``, ``make spare-report``, ``make scan-shift-final``,
       run 20
   * - S2
     - Insertion 3.078 ns and skew 0.390 ns at ss from the builder's own tree;
       the sign-off's clocks check passes.
     - ``make clock-skew``, sign-off, run 20
   * - S3
     - H1 48.6%, H2 49.5%, strip 45.9%, north end 33.6% at the start with the
       spares; 44.7% over the open rows.
     - ``make fpcheck``, run 20
   * - S4
     - A spare diode joined to a rerouted net of the rehearsal; antenna, drc
       and lvs pass.
     - ``make metal-signoff``, run 21
   * - S5
     - A spare delay cell put before a register's data pin; setup and hold
       pass in the sign-off's slack check.
     - ``make metal-signoff``, run 21
   * - P1
     - Not covered. A functional change in metal has not been rehearsed.
     - README open items
   * - P2
     - Every spare's supply pins connected at placement; the rehearsal
       rewired six spares and set their dont_touch again.
     - placement stage, run 21
   * - P3
     - 4.063 ns with flops in the west gap, 3.510 ns without, on otherwise
       equal trials.
     - ``make clock-skew``, run 20
   * - P4
     - Height over width 1.3497 at 44.7%.
     - ``make fpcheck``, run 20
   * - P5
     - 37 enable flops, each with its enable on its group's high tie.
     - ``make spare-report``, run 20
   * - P6
     - Hold met at ff in both modes in the sign-off; no bus-wide fix is
       possible in metal.
     - sign-off slack, run 20
   * - P7
     - The integration notes say which A0 database B0 starts from.
     - doc/integration.rst
   * - P8
     - Every logic cell lies within 198.5 um of a spare gate, delay cell and
       diode; flops within 231 um, except the west gap's tie cells.
     - ``make spare-report``, run 20
   * - P9
     - The rehearsal's four buffer insertions pass the sign-off's
       ``base_layers`` item.
     - ``make metal-signoff``, run 21
   * - A1
     - ``[frozen] layers`` gives 0 changes on via3, met4, via4 and met5 for
       A1 (38 nets rerouted) and for the flop rehearsal (6); the XOR of the
       GDS finds mcon to met3 changed and every other layer the same.
     - A1's sign-off, ``make a1-masks``, run 23
   * - A2
     - B0's whole sign-off on A1, 30 checks, SIGNOFF PASS; equiv 12,884 of
       12,884 registers.
     - ``make b0-signoff-full``, run 24
   * - A3
     - The snapshot bits' D pins moved to the flags; equiv and rtl pass on
       A1. The lane 1 trial paired ``u_regs.credit_overflow[1]`` with
       ``spare_29_sedfxtp_1_0``.
     - A1's sign-off and the trial, run 23
   * - A4
     - The stage's check finds every cell's and net's dont_touch as A0 has
       it; the rehearsal wired a ``sdfxtp_1`` and a ``sedfxtp_1`` found by
       the new search; frozen, equiv, routing, antenna, drc, lvs and slack
       pass.
     - ``make metal metal-signoff``, run 23
   * - A5
     - The sweep from -2 to +3 cycles passes on A1's RTL and netlist
       (gate-level runs of the sign-off); a clear that loses to a set is a
       killed mutant.
     - ``+test=registers +then=overflow``, ``make a1-mutants``, run 23
   * - E1
     - 0 antenna violations in the stage and in the sign-off with the diode
       on the clear's wire.
     - run 23
   * - E2
     - 0 markers from the held routing with lane 0 in group 41. On run 39's
       A0 lane 0 takes its nearest group (28) and the held routing leaves 0
       markers, with each branch joined to a segment span of at least 2 um.
     - runs 23 and 39
   * - E3
     - The credit loop keeps +5.662 ns of setup slack at ss (A0 +6.581 ns).
     - run 23
   * - E4
     - Scan shift through the 8 chains of A1's netlist passes; the spare
       report finds each used flop's clock, scan enable and chain links in
       place.
     - ``make a1-checks``, run 23
   * - E5
     - equiv and rtl pass on A1; the four-state reset run passes on A1's
       RTL; the sign-off's 24 gate-level runs pass.
     - A1's sign-off, ``make a1-fourstate``, run 23
   * - E6
     - equiv passes on A1 with the lane flop's D net as the send.
     - A1's sign-off, run 23
   * - G1
     - The grade signs off at 5.25, 5.68 and 5.25 ns. The sample bus path
       in B0 ran from the pin to a reset gate fenced into the strip and back
       (4.36 ns of 6.25); with the gate fenced beside its register it is
       one gate, +3.609 ns at placement and +2.363 ns on the final layout at
       5.25 ns.
     - runs/27, runs/28
   * - G2
     - The port registers' mean arrival is 3.127, 1.717 and 1.129 ns at ss,
       tt and ff, against B0's 2.882, 1.603 and 1.061 ns: +0.245, +0.114 and
       +0.068 ns, within 0.3 ns. The check fails on a reference 0.5 ns away
       either side.
     - ``make grade-arrival``, ``make clock-arrival-mutant``, run 28
   * - G3
     - At the design's ratio of 1.95 the read path keeps +2.472 ns and the
       clk0 high time, low time and period +2.800, +3.142 and +6.186 ns over
       the derated limits. At the library's worst ratio of 5.43 they miss by
       0.604, 0.261 and 0.621 ns, which is listed open. The check fails at a
       4 ns clock.
     - ``make grade-sram``, ``make grade-sram-mutant``, run 28
   * - G4
     - ``cmpr_b0`` includes only its own limits; B0's whole sign-off passes
       under ``--release`` with 31 checks, the constraint check holding its
       SDC to 6.25, 6.8 and 6.25 ns.
     - run 26
   * - G5
     - The lock check passes with ``eco/a1/bench.patch`` locked (3 of 3
       items) in the whole sign-offs of runs 26 and 28. In a clone without
       the lock folder beside it the check has nothing to compare and says
       so (N/A).
     - runs 26 and 28

   * - M1
     - The derivative's first placement with channels of 140.7 um and a
       417 um strip starts at 44.5% (44.53%), height over width 1.310,
       H1 42.3%, H2 39.6%, strip 48.7%, north end 40.8%, and its global
       route is 8 gcell edges over the router's reserve. Channels of 126.9
       and 133.8 um failed on horizontal routing (299 and 2,080 edges),
       not on density. After the tree the route is 556 edges over, and the
       detailed route leaves no marker (listed open). With nine spare
       groups a line in the strip (run 32) the start is 44.6% (H1 42.2%,
       H2 39.5%, strip 48.8%, north end 40.9%), the route after the tree is
       116 edges over (open), every logic cell lies within 201.6 um of each
       spare gate type, and the sign-off gives +1.327 ns at ss.
     - runs/30, runs/31, runs/32
   * - M2
     - The lengths run logs firings of 384 (the reset value), 300, 384 and
       2 samples and a 384-sample firing of 3,072 beats over 4,344 cycles
       with bubbles; the registers run logs 386, 768 and 770 refused with
       ``protocol_errors`` at 11, 12 and 13. No intended-legal write was
       refused. In scratch runs outside the make flow, the bench failed on
       the release 1.2 RTL, on a 9-bit length compare and with the unmapped
       500 put back.
     - ``make d384-function``, the sign-off's bench in run 31
   * - M3
     - ``eco/d384/bench.patch`` is final for release 1.5, as released on
       commit 46c68e0 (runs/33). The lock now holds it with
       ``signoff/cmpr_c0.limits.toml``: ``signoff lock`` on main compares 9
       of 9 locked files and passes, and the patch in the lock equals the
       released one, so an edit to it now fails the lock check in CI.
     - runs 31, 32 and 33; ``signoff lock`` on main
   * - T1
     - C0's registers run keeps A1's ``CONTROL`` (0xFFFC) and unknown-address
       cases unchanged and passes with no unplanned test; a run stops when a
       write that the bench does not mean as a start starts one, and the
       injection ``+inject=unplanned_start`` shows that it does. A key write
       in the test's last cycle (P + 10,277) is ignored and counted, one in
       P + 10,278 starts a test; the first RTL patch took the former as a
       start, which the bench found.
     - C0's bench in run 35 (``make c0-function``)
   * - T2
     - The pin buffers' stage moves 328 recorded taps onto the buffers'
       outputs and keeps the nets from hold cells. The observation check
       lists none of 600 cone nets on C0's final netlist and 708 of A0's 729
       (all 328 select, write, address and data pins); it fails with one tap
       moved back before its buffer and with A0's netlist judged as
       observed.
     - ``make c0-observe c0-observe-a0 c0-observe-mutant``, run 35
   * - T3
     - The model folds its own sequence to 1000, and the bench checks the
       signature of every test; 30 of 30 and 16 of 20 mutants are caught,
       the two controller mutants of the draw caught and one proved
       equivalent. In two more draws a mutant of the fold's first XOR
       survives, because the changed fold also ends at 1000 over the one
       sequence a test can issue, and a lost reset of the compare control
       survives (doc/verification.rst). The algorithm test's reference shows
       31 controller mutants, those of this row among them, changing the
       signature.
     - ``make c0-function``, ``make c0-memtest``, run 35
   * - T4
     - The allocation moved lane 1's chain of channel 15 to the strip's north
       end. The first placement starts at 45.6% with H1 49.4%, H2 49.2%,
       strip 47.2%, north end 37.7%, all within their limits, in A0's die to
       the database unit. Synthesis at B0's budgets had started at 46.4%
       with H1 and H2 over 50%, so C0 is synthesized at A0's budgets
       (doc/physical.rst).
     - ``make c0-fpcheck``, runs/34
   * - T5
     - Met on run 39's layout, the line-rate repair's. The port registers'
       mean arrival is 3.304, 1.824 and 1.203 ns at ss, tt and ff against
       B0's 3.211, 1.765 and 1.153 ns: +0.093, +0.059 and +0.050 ns, inside
       the 0.3 ns window; the insertion delay is 3.482 ns (limit 3.5 ns),
       the skew 0.360 ns. On that netlist the builder's own cluster span
       gave 3.935 ns and +0.352 ns at ss; a leaf gathers registers over up
       to 400 um now (runs/39). Run 37's layout had 3.265 ns and +0.224 ns.
       Run 35's layout had missed both (+0.736 and +0.397 ns at ss and tt,
       4.027 ns), because C0's placement puts lane 1's queue and its clock
       gates at H2's west end, far from the clock pin, and the tree was
       padded to the branch that reaches them. Trials on the tree's
       settings and a region allocation that keeps lane 1's coder at H2's
       east end did not close it (the latter's global routes failed;
       runs/35, runs/37). Moving each clock gate of registers to the
       centre of the clock pins that it drives before the tree is built
       did. The margins, 0.207 ns on the window at ss and 0.018 ns on the
       insertion delay, are smaller than the builder's spread between
       small changes (runs/37, runs/39).
     - ``make c0-arrival c0-clock-skew``, runs 35, 37, 38 and 39
