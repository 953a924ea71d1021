Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the plan or the specification took, and the test or run that covers
it. Rows R1 to R13 come from the review of the plan. Rows S1 and S2 come from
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
   * - S1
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
   * - S2
     - The header leaves before a firing that ends early is over, so it cannot
       hold the short length. A decoder that takes the last blocks' length
       from the header loses alignment and accepts wrong samples with a good
       CRC.
     - high
     - The trailer word, covered by the CRC, carries the beats accepted. The
       decoder takes every channel's length from it.
     - Testbench early-end run: a firing ended by a register write after 376
       samples per channel decodes exactly.

Results
-------

Every test and run above was run on the layout of run 10. The bench runs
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
   * - S1
     - The ``history`` run passes.
     - bench
   * - S2
     - The ``short`` run passes.
     - bench
