Verification
============

The slice is verified against the specification by the top-level testbench
and the unit benches, and it is signed off by the installed sign-off command,
which runs the testbench on the RTL and the netlists and judges timing, layout
and the physical rules. A few targets are outside what that command measures.
The project checks them with short scripts of its own, which are described
below. Each script prints its progress, ends with a PASS or FAIL line, and
exits with a non-zero status when it fails or cannot run.

Testbench runs
--------------

The sign-off command runs the twelve testbench runs of ``design.json``. The
fourth random run uses seed 43 in place of 4, because it discards a firing in
mid-frame early enough that the rest of the firing is coded without the
previous one (Discard in the specification). At seed 43 the slice reports 69
dropped words, and coding the whole firing with the history that it started
with would give 67. Seeds 1 to 4 do not tell the two apart.

The moment of a discard is not visible at the ports, so the model codes a
discarded firing once for every beat from which the clear can take effect,
and the status check accepts any ``words_dropped`` in the range that this
gives. The first such beat follows the last beat of the block pair that holds
the last bit of the refused word. The last such beat is the earlier of two
bounds. The Schedule section codes that pair before its channel starts block
r + 2, and the word then reaches the FIFOs within the 64 cycles of pipeline
in ``GAP_MIN``. The first abort word on either lane follows the discard. In
random seeds 1 to 120 and the eight other runs, 274 of 306 mid-frame discards
left a single count, and the widest range was 39 words. A firing discarded
whole is coded without history throughout.

Every run also checks the following:

* While a lane's valid is low, its ctrl and data are 0, except the data in
  the first idle cycle of a reset (Ports in *Iolaus-CMPR interface*).
* At least one END word is timed against ``DRAIN_MAX``. A run without one
  fails.
* The model's self-check codes a firing offset by 5 from the one before and
  takes the expected predictor of every block from the four sums of the block
  before, with the lowest code on a tie. One channel is held at 0 in the
  firing before, so that the previous sample and planar tie in every block.

Random seeds 5 to 120 are run outside sign-off, in Verilator with the options
of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - the twelve runs of ``design.json``
     - 12 passed
     - 12 passed
   * - random, seeds 1 to 120
     - 113 passed, 7 failed (seeds 10, 43, 49, 89, 91 and 111 on
       ``words_dropped``, 42 on the self-check)
     - 120 passed

Each new check was seen to fail on a bad input outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - idle lane word
     - RTL copy whose lane data register loads the next word while the lane
       waits for credit
     - ``starvation`` fails at cycle 3061 on lane 1, and the old testbench
       passes it
   * - discard coding
     - RTL copy that codes a discarded firing with the valid depths of its
       start
     - random seeds 10, 43, 89, 91 and 111 fail on ``words_dropped``
   * - self-check tie order
     - model copy that breaks a tie towards the higher code
     - the self-check fails at cycle 0 at seeds 1, 2 and 42
   * - END word timed
     - testbench copy that counts every lane as throttled
     - each of the twelve runs fails

The same twelve runs also run in the simulator, in four states
(``make bench-sim``, part of ``make ci``). Each must exit 0 and print
``BENCH PASS``. The ``resets`` runs start with traffic before the first reset,
so the design's own assertions are off while their signals are unknown.

Frame descriptors
-----------------

The starvation run's descriptor cases follow the specification's Discard
rule, under which only data frames hold a descriptor. Each case withholds
credit on one lane, so that the lane's two data descriptors fill, and then
checks which firing is discarded whole, the header of the firing after it
(``history`` 0 and the next sequence number), and where the status frame
goes on lane 0. Where a firing fills lane 0's FIFO behind a frame that
cannot be sent, the bench computes the room left and expects the firing
complete when its payload fits and aborted in mid-frame with exactly that
many words admitted when it does not (the derivative, 15 words against a
room of 14).

``status_before_firing`` checks the line-rate case. With credits returned
one cycle after each word, a firing A ends by a ``CONTROL`` write at T, two
status requests are sent in the gap and a full-rate firing B starts at
T + ``GAP_MIN``. The requests are at T + 372 and T + 379 (one cycle after
the first start word) in one input and at T + 376 and T + 381 in the other.
The case fails the bench if its own timing is off (idle lanes before A, the
end event at the write, the first status start word at T + 378 or T + 382,
B accepted at T + ``GAP_MIN``). It expects B complete with an end word on
both lanes, the status frames ahead of B on lane 0 in the order of their
requests, and ``firings_aborted`` and ``words_dropped`` unchanged over B.
On a copy of the RTL with the earlier framer, in which a waiting or sending
status frame held a lane 0 descriptor, both inputs fail (``firing 1:
outcome 0 on the lanes, expected 1``, ``no END word for firing 1`` on both
lanes).

Stepping A1
-----------

A1's testbench and model are ``tb/`` with ``eco/a1/bench.patch`` applied,
in the copy that ``make a1-src`` writes to ``build/cmpr_a1/src``. The model
keeps each lane's credit count from the ports and predicts S3[1:0] of every
status frame by the rules of the specification's Status frames section, so
every run above checks the flags too. The directed test ``overflow`` runs
after the register test, in the same run (``+test=registers
+then=overflow``), since the sign-off allows twelve runs. It covers each lane
alone and both together, a credit at a count of 8 with and without a send,
the credit's offset from a ``CLEAR_COUNTERS`` write from -2 to +3 cycles,
credits in reset and in the two cycles after it, flags set around a status
frame's start word, and a frame whose S3 has both flags set against its CRC.

``make a1-mutants`` applies each of the 14 patches in ``eco/a1/mutants/`` to
a copy of A1's RTL (a set on a send, a compare against 7, the wrong lane's
count, a credit taken one cycle early, a clear that loses to a set, a clear
or a reset that is ignored, swapped lanes, a flag taken one cycle early or
late into S3, and others) and requires a failing run for each. All 14 are
killed, each by the overflow test. The script reports a patch that changes
nothing as a survivor and one that does not apply as not made, and exits 1
on either.

Mutant survivors
----------------

The sign-off mutant check on the final RTL, with its clock gates, passes with
30 of the 30 mutants drawn from all logic and 16 of the 20 drawn from control.
It leaves four survivors, all from control: 92, 93, 104 and 107. The check
names a survivor by its source line only. To find the instance or the
multiplexer input that it changes, look in ``mutants/mutated.v`` of the run's
folder for bit N of the net that ``signoff_select`` drives. This is how
survivor 104 was placed on channel 13 and survivor 107 on channel 3 of the
lane 0 coder. Note that survivor 104 changes the hold input of the
multiplexer that selects the decremented count, not the decrement itself.

Each survivor rests on a property of the design that no port shows, so no
testbench run can catch it. Each property is an assertion of the design,
which every bench run checks, and each assertion was seen to fire on a copy
of the RTL that breaks it (``make invariant-mutants``, which runs the
workload on each patch of ``tests/mutants/`` and requires the named
instances of the assertion to fire). The sign-off's mutant runs leave
assertions out, so the draw and its score do not change. Survivor 14 of
release 1.0 is not in this draw. Its proof stays in the table and in
``make survivor-proofs``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the ports cannot show it
     - Check
     - Patch that fires the check
   * - 92
     - the framer's end event register is 1 in every cycle outside reset,
       so the trailer's beat count is loaded in every cycle
     - the count is read only in the cycle that takes the trailer, and when a
       refused word closes a record, whose frame is aborted and sends no
       trailer. The ingress holds its beat count from the end event until it
       accepts the next firing, at least ``GAP_MIN`` cycles later, and the
       trailer is taken before then, so a count loaded in any cycle between
       is the same.
     - ``a_trailer_held`` (``cmpr_framer``): in the cycle that takes the
       trailer, the stored count equals the incoming one, which has not
       changed since the cycle before
     - ``trailer_moved.patch`` stores the count plus one, and
       ``count_restored.patch`` changes the incoming count for the one cycle
       before the trailer is taken. The workload run fails on the assertion
       in both.
   * - 93
     - the lane 1 emit register shifts, and clears its first flag, in idle
       cycles too
     - the split stage marks its output valid only while the emit count is
       not zero, and the count leaves zero only through a transfer, which
       reloads the register and the flag before they are read
     - ``a_emit_reloaded`` (``cmpr_rice``): an idle cycle without a transfer
       is followed by another idle cycle
     - ``emit_restart.patch`` restarts the count without a transfer, and the
       workload run fails on the assertion in lane 1
   * - 104
     - in lane 0, the pending count of channel 13 loses its upper bit at
       every queue clock that has a push and a pop or neither, so two
       waiting blocks would become none
     - the queue clock runs at a write, a pop or a flush. With one block or
       none the upper bit is already 0, and the count never reaches 3
       (``a_queue_depth``). With two blocks, a write comes only with a pop
       (``a_chain_kept``), and no push or flush comes at all, so the count
       always takes the decrement.
     - ``a_pair_held`` (``cmpr_rice``, per channel): a channel that holds two
       blocks gets no further block and sees no flush
     - ``transfer_late.patch`` makes the coder wait one cycle more for each
       block, and the workload run fails on the assertion on channels 3 and
       13 of lane 0 (see below)
   * - 107
     - in lane 0, the newer queue entry of channel 3 takes the incoming
       predictor at every queue clock without a push or a pop, while the
       channel holds a block
     - the newer entry is read only by a pop that finds two blocks. With one
       block it is written again by the push that adds the second, and with
       two the queue clock runs only for a pop, as for 104.
     - ``a_pair_held``, with ``a_chain_kept``, as for 104
     - as for 104
   * - 14
     - the lane 0 coder's k = 8 length sum is 4 higher
     - see below
     - ``make survivor-proofs``: the equivalence checker compares the coder's
       cone from the copy to the choice of k with and without the change;
       proved equivalent
     - ``k8_total_less.patch`` makes the sum 4 lower: not equivalent,
       ``chosen`` differs

The assertions sit at the end of ``cmpr_rice`` and ``cmpr_framer`` and hold
on all twelve runs, in the sign-off's simulator and in four states. They add
no logic. Each survivor was also copied into the RTL (92 in the framer, 93 in
both coders, 104 on channel 13 and 107 on channel 3 of both coders) and run
on the twelve runs in four states with the assertions on. Every run passes
and no assertion fires, as must be the case, since each copy changes only
state that its property keeps from being read.

A channel holds two blocks only after a flush, because the coder keeps up
with the input. The ingress takes channel c only as beat c of each round of
16, so the blocks of all channels end within 16 cycles of each other, once
every 16 × ``RICE_BLOCK`` cycles. Once busy, the coder takes the channels in
order, one block every ``RICE_BLOCK`` cycles, and it never waits for the
lanes. Every block is therefore taken before the next block of its channel
ends, and gaps on the sample bus only spread the blocks out. At the end event
the flush adds the partial block of a channel behind its full block, if that
is still waiting, and from then until the queues are empty no residual and no
further flush arrives (``a_drained`` and ``a_flush_alone``). The coder is back
at channel 0 before its next block ends, so channel 0 never holds two blocks,
even at a flush (``a_channel0_single``, fired by ``channel0_late.patch``).

``transfer_late.patch`` breaks both parts of ``a_pair_held``. The slower coder
falls behind by 16 cycles in every round, so a block end can find two blocks
waiting, and at the end events of the workload channels 10 to 15 of both
lanes hold two blocks when the flush arrives. ``a_chain_kept`` and ``a_queue_depth`` fire in
the same run. ``fill_preset.patch`` resets the fill count of channel 6 to 1,
and the workload run fails on ``a_position`` at the first write of channel 6.
No survivor of this draw rests on ``a_position`` or ``a_channel0_single``, but
both stay checked, and the argument for survivor 14 below relies on
``a_position``.

Survivor 14 of release 1.0 changes which k the coder would choose only if the k = 7 sum
could exceed the k = 8 sum while both fit. Fitting at k = 7 means every
residual is below 384, so each residual adds at most one more to the k = 7
quotient sum than to the k = 8 one, and the k = 7 sum carries one bit less
per residual. Slots beyond the block's length are zero, and the length is at
most ``RICE_BLOCK``. The k = 7 sum is therefore never above the k = 8 sum, and
k = 8 wins only when k = 7 does not fit, with or without the 4. This rests
on the coder's inputs keeping their positions inside a block, which the
design's own ``a_position`` checks. The sequential proof of release 1.0, on
the whole coder from reset, found a difference through positions past the
block on the bare coder and no answer with the positions held inside a block
(900 s and 3,000 s, runs/15).

The proof now runs on the coder's cone from the copy registers to the choice
of k. ``make survivor-proofs`` cuts the lines from the group sums to
``chosen`` out of a copy of ``rtl/cmpr_rice.sv`` with
``tests/mutants/cmpr_rice_cone.py``, drops the two stage clock gates and
turns the sum and total registers into wires. The script stops if that
section no longer has this form. The wrapper
``tests/mutants/cmpr_rice_cone.sv`` gives the cone a free copy with a length
of 1 to ``RICE_BLOCK`` and zeros past the length, and the equivalence checker
compares the cone with and without the change as plain logic. The cut is
sound because only the totals read the group sums, only ``chosen`` reads the
totals, and ``chosen`` is read only at the transfer, when both stages hold
the function of a copy that has not changed since it was loaded. The zeros
are what the copy window loads, and the length bound rests on
``a_position``. The checker proves survivor 14 equivalent in 3 s, so it is
closed. ``make survivor-proofs-mutants`` runs the same proof on
``k8_total_less.patch``, and the checker finds that ``chosen`` differs for a
block of length 1 holding residual 377, where k = 7 and k = 8 tie at 9 bits
and the change makes k = 8 win. Without the length bound or the zeros the
checker also finds a difference, as it did on the bare coder.

The 100 MHz grade
-----------------

The grade (``cmpr_100``) is judged by the same bench as A1: the locked
``tb/`` with ``eco/a1/bench.patch``, which is locked from release 1.4, so
that no edit of the patch can ease a latency or credit check for the grade.
Its design description is A1's, so its twelve runs, coverage, mutants and
gate-level runs are A1's on the grade's netlist. The bench's clock period
does not change what it checks, but the power check runs the workload at the
signed-off period, so the grade's sign-off configuration passes
``+period_ns=10`` to the workload run.

``make grade-checks`` adds the grade's own checks on its final layout: the
port registers' mean clock arrival against B0's at ss, tt and ff (the clock
script with ``CLOCK_CORNER`` and ``CLOCK_PORT_REFERENCE``, ``make
clock-arrival``), the SRAM estimate with the macro's clock pulse width and
period derated like its read arc, the pin plan against B0's DEF, and the
worst path of each timing class with no hold repair cell on the packer's
fill level or the credit counters (``scripts/path_classes.tcl``). ``make
grade-mutants`` shows the last three failing on bad inputs: the arrival
check on a reference 0.5 ns away either side, the SRAM estimate at a 4 ns
clock, and the path check on the sample bus, which does carry hold cells.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
   * - Reset in four states
     - ``tools/fourstate.sh``
     - the RTL of ``rtl/cmpr.f``
   * - Scan shift through every chain
     - ``scripts/scan_shift.sh``
     - the placed netlist ``build/cmpr/place/cmpr.v``
   * - Clock insertion delay and skew
     - ``openroad -exit scripts/clock_skew.tcl``
     - the DEF after the clock tree, ``build/cmpr/cts/cmpr.def``

Reset in four states
~~~~~~~~~~~~~~~~~~~~

The testbench ``tests/fourstate/cmpr_fourstate_tb.sv`` runs the RTL top in
the simulator in four states, with the kit's models of the clock gate cell and
the line store macro. Every flop and every macro word starts unknown, and
``rst_n`` is held low for exactly ``RESET_MIN`` cycles. If ``rst_n`` is first
sampled low at cycle 1, the testbench requires the following:

* From cycle 3 on, ``lane0_valid``, ``lane0_ctrl``, ``lane1_valid``,
  ``lane1_ctrl`` and ``scan_out`` are never unknown or floating.
* In cycles 3 to 10 the lanes are idle.
* ``lane0_valid`` is still unknown at cycle 1. Otherwise the run has not
  started from unknown flops and proves nothing.

In the first cycle that takes inputs the testbench writes ``LENGTH`` = 16, then
sends one firing of 128 beats at full rate and a status request. The
serializer model returns each credit two cycles after its word. Every lane
word must be fully known, lane 0 must send the control kinds 01, 02, 11 and 12
in that order, and lane 1 must send 01 and 02. The design's own assertions are
held off until the end of cycle 2, because their ``disable iff`` sees an
unknown reset before then.

``tools/fourstate.sh --mutant`` runs the same testbench on a copy of the RTL in
``build/ownchecks/fourstate/mutant/`` in which the flop of ``lane0_valid``
has no reset. It passes only when the testbench fails on an unknown control
output. ``--seed=N`` changes the sample data.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` copies the placed netlist into ``build/scanchk/``
and traces it with ``scripts/scan_shift.tcl`` in OpenROAD. The trace follows
each chain from ``scan_in[i]`` through the scan inputs (``SCD``) of its flops,
and through any buffers and inverters, to ``scan_out[i]``. It fails when a
chain is broken, forks, ends on another chain's output or meets a flop twice,
when a register of the netlist is on no chain, and when the lengths of the
chains differ by more than one flop. It writes the length and inversion of
each chain to ``chains.rpt`` and the order of the flops to ``order.txt``.

The testbench ``tests/scan/cmpr_scan_tb.sv`` then runs the netlist in Verilator
with the kit's cell models and a copy of the macro model, with ``scan_en`` at
1 and the clock at 20 MHz. It shifts 384 bits into every ``scan_in`` at once:
a walking one and a walking zero at a place of each chain's own, then random
bits. Each ``scan_out[i]`` must return its chain's bits after exactly the
traced length, so a flop that is skipped, doubled or lost in a race between
clock domains fails the chain. When a chain fails, the testbench also reports
the delay at which its pattern was seen, if at all. The Verilator build takes
about six minutes and is kept until the netlist changes.

``--netlist=FILE`` checks another netlist, for example one written from a
later stage's DEF, in a folder of ``build/scanchk/`` named after the
netlist's folder. ``--trace-only`` leaves out the shift.

Three bad inputs are kept as options. Each one passes only when the check
fails on it.

.. list-table::
   :header-rows: 1

   * - Option
     - Bad input
     - Expected failure
   * - ``--mutant=cut``
     - a copy of the netlist with ``scan_in[3]`` cut from its chain
     - The trace finds chain 3 broken and its flops on no chain, and the
       shift never sees chain 3's pattern.
   * - ``--mutant=skip``
     - a copy in which ``scan_in[5]`` feeds the chain's third flop
     - The trace finds two flops on no chain and lengths that differ by
       more than one.
   * - ``--mutant=length``
     - the netlist as placed, with chain 0's length given as one more
     - The shift finds chain 0's bits wrong after the given length.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_skew.tcl`` reads a DEF with the slow Liberty
(ss_100C_1v60) and the macro's Liberty, then ``constraints/cmpr_func.sdc``
with its derates, and times it with propagated clocks. It takes parasitics
from a SPEF when ``CLOCK_SPEF`` names one and estimates them from the
placement otherwise. The insertion delay of a pin is the late arrival of the
rising edge of ``clk``, counted from the port. The pins are the clock pins of
every register and the ``clk0`` pins of the eight macros. The script reports
the latest and earliest pin, the skew between them, the mean over all pins,
and the mean at the port registers, which are the first registers of
``smp_*``, ``credit*`` and ``rst_n`` and the last registers of ``lane*``. It
writes every pin's arrival to ``build/ownchecks/skew/insertion.rpt``.

It fails when the insertion delay or the skew is above its limit in the
Clocking section of "Floorplan, clocking and power", when no pin is reached
by the clock, when a register clock pin is reached by no clock, when no port
register is found, or when the layout is missing. ``CLOCK_DEF``,
``CLOCK_SDC``, ``CLOCK_NAME`` and ``CLOCK_REPORT`` select other inputs and
outputs. ``CLOCK_LIMITS=below`` sets both limits 1 ps below the measured
figures, so that the script must fail on any layout.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Reset in four states
     - RTL
     - Passed. Every control output was known in cycles 3 to 739. Lane 0
       sent 103 words with the control kinds 01 02 11 12, and lane 1 sent
       91 with 01 02.
   * - Reset in four states, ``--mutant``
     - RTL copy without the ``lane0_valid`` reset
     - Caught, with ``lane0_valid`` unknown in cycles 3 to 10.
   * - Scan shift
     - placed netlist, 12,866 flops
     - Passed. Two chains of 1,609 flops and six of 1,608, none inverted,
       each returned its 384 bits after exactly its length.
   * - Scan shift
     - netlist written from the DEF after the clock tree
     - Passed with the same chains, through the clock tree and the repair
       buffers of that stage.
   * - Scan shift, ``--mutant=cut``, ``skip`` and ``length``
     - the bad inputs above
     - Each caught as expected.
   * - Clock insertion delay and skew
     - DEF after the clock tree
     - Passed. The insertion delay is 1.661 to 2.044 ns over 12,874 pins
       (12,866 registers and 8 macros), the skew 0.383 ns, the mean 1.850
       ns, and the mean at the 68 port registers 1.790 ns.
   * - Clock insertion delay and skew, ``CLOCK_LIMITS=below``
     - the same DEF
     - Failed on both limits, as it must.
   * - Clock insertion delay and skew
     - placed DEF, before the clock tree
     - Failed, as it must without a tree. ``clk`` drives 5,146 pins
       directly, and the insertion delay is 64.0 ns.

The clock figures above rest on OpenROAD's estimate of the placed wires,
which takes the clock wires straight across the macros, so they are
estimates. The router's own estimate of the same layout leads the wires
around the macros and gives 3.086 to 3.297 ns with a skew of 0.211 ns, also
within the limits. The figures that decide come from a run with
``CLOCK_SPEF`` on the routed layout, which has not been made yet.

384-sample derivative
---------------------

The derivative's bench is the locked bench with A1's patch and then
``eco/d384/bench.patch``, applied to a copy by ``make d384-src``. The patch
sets the model's ``MAX_LENGTH`` and reset value to 384 and maps every
literal length into the derivative's range, so that a change of length
between long firings, bubbles inside a full firing and a write of the
legal maximum are still tested. Every write that the bench means to be
legal goes through ``write_length``, which fails the run when the model
counts a protocol error for it or does not take the value. The registers
run adds 384 at reset and 386, 768 and 770 refused and counted, and the
workload runs full-rate 384-sample firings at the minimum gap. Each hunk and
its intent is listed in doc/design_review.rst (release 1.5). The patch is to
be locked with the bench at release 1.5.

``make d384-function`` runs the sign-off's design, bench, coverage and
mutant checks on the copy. In run 31 the bench passed its twelve runs
(15 items), with 100% of 828 lines and 99.41% of branches covered and 29 of
30 and 16 of 20 mutants caught; on the line-rate repair's RTL (run 39) 100%
of 821 lines and 99.41% of 338 branches, with the same mutant counts. Survivor 9 holds the read capture gate of
``u_sram[7]`` open: the read register then loads every cycle. The macro's
clk0 is gated to the cycles in which it is selected, and its model holds
dout0 until the next clk0 edge (a write leaves it unknown); the read word
is used only in the cycle after its capture, so a later load changes no
value that is used, and no port shows it. No test that kills it was found, and it
is listed open. The four control survivors are A1's 92, 93, 104 and 107.

Stepping C0
-----------

C0's bench is the locked bench with A1's patch and then
``eco/c0/bench.patch``, applied to a copy by ``make c0-src``. The patch was
written from the specification's C0 section, not from the RTL patch. Its
model computes S3's ``running``, ``done``, fail flags and signature for any
status frame, the signature by running the specification's fold over the
model's own March C- sequence, and the firings refused and protocol errors
counted during a test. A1's check that S3[15:2] is 0 becomes the model's
exact C0 value, and A1's ``CONTROL`` and unknown-address cases stay as
they are. A run stops when a write that the bench does not mean as a start
starts a test, seen in a status frame that shows a test the model does not
have, or in a firing that the model takes and the slice refuses. Four
injection runs (``+inject=hidden_start``, ``refused_firing``,
``unplanned_start`` and ``signature``) each end in a bench failure, which
shows that these checks and the signature check can fail.

The self-test cases run after the history run (``+test=history
+then=memtest``): a test with no fault, whose start beats at P + 10,276 and
P + 10,277 are refused and taken; an injected test on macro 5 read before
and after its flag, after ``CLEAR_COUNTERS`` and at done; a start beat and
second starts during a test; status requests during it; ``LENGTH``,
``CLEAR_COUNTERS`` and ``CLEAR_HISTORY`` writes during it; a key write at
P + 10,277 ignored and at P + 10,278 taken; a reset during a test with key
writes during the reset; injection on each of the eight macros read at
P + 550 and ended by a reset; and the first firing after a test, coded
without history. The twelve runs take 7.7 s of simulator time.

``make c0-function`` runs the sign-off's design, bench, coverage and mutant
checks on the copy. With the patches of commits 7635e08 and 955a1ff the
bench passes its twelve runs (15 items), with 99.79% of 949 lines and
99.47% of 377 branches covered, and 30 of 30 and 16 of 20 mutants are
caught; on the line-rate repair's RTL (run 39) 99.79% of 942 lines and
99.47% of 376 branches, with the same mutant counts. The uncovered lines are the observation flops' load, which runs
only with a 1 shifted into the test bit, and two branches of the line store
that A1 leaves uncovered too. The four control survivors (92, 93, 106 and
109) are the same changes as A1's survivors 92, 93, 104 and 107. Of the
controller's mutants in the sign-off's draw, two were caught and one was
proved equivalent.

Two more draws outside the sign-off (seeds 2 and 3) caught 28 of 30 and
20 of 20. Their survivors are listed here because no bench change was
found that kills them:

* ``cmpr_memtest.sv``, bit 1 of the fold's first XOR stuck at 0. Over the
  one sequence a test can issue, the changed fold also ends at 1000, and
  the signature shows only at done. The algorithm test's reference
  (``tests/memtest/signature.py``) shows that the review's controller
  mutants each change the signature; this fold mutant is not among them.
* ``cmpr_memtest.sv``, the compare control registers without their reset.
  They reload from reset registers in every cycle, so any reset of at least
  8 cycles clears them.
* ``cmpr_sram.sv``, ``read_taken`` stuck at 1, the same change as the
  derivative's survivor 9: the captured word is used only in the cycle after
  a read's capture.
* ``cmpr_rice.sv``, a residual chain entry of A1's coder stuck at 1, thought
  to be read only when a channel holds two blocks, as for survivors 104 and
  107; not shown.

The bench's known weaknesses: a ``CLEAR_HISTORY`` during a test cannot be
seen apart from the test's own clear; the flags are shown still set at
P + 2 but cleared only by P + 40, not at P + 3 exactly; timed status frames
rest on a measured status latency, and a change fails a run rather than
passing it; a test is started only in the directed run, never in the random
runs; the kit's SRAM model is always good, so only the injection sets a
flag in the bench. With other seeds, a random write to address 2 in the
registers run could hold the key (1 in 4,096 writes) and stop that run.

C0's bench fails a run when a granted firing has no start word on a lane
that holds credit by its ready-by cycle (specification, Latencies inside
the slice) plus the three cycles of the credit rule. The ready-by cycle is
the later of 16 cycles after the start beat, 1 cycle after the lane's
frame before it ends, and the first credit that reaches the lane at a
count of 0.

Algorithm test
~~~~~~~~~~~~~~

``make c0-memtest`` runs ``tests/memtest/run.sh``: the controller, the
registers and the line store with its wrappers from C0's copy, around a
behavioural 512 x 32 memory written from the macro's documented behaviour
(``tests/memtest/sram_model.sv``), with one planted fault a run. Each
fault is found and flagged on its own macro alone, at the cycle that
March C- predicts:

.. list-table::
   :header-rows: 1

   * - Fault
     - Macro, word, bit
     - First found at access
   * - stuck at 0
     - 0, 0, 0
     - 1,536
   * - stuck at 1
     - 1, 511, 29
     - 1,534
   * - cannot rise
     - 2, 170, 13
     - 1,876
   * - cannot fall
     - 3, 341, 6
     - 1,194 (2,900 at some seeds, by the power-up contents)
   * - address 100 reaches word 356
     - 4
     - 1,224
   * - a write of word 300 also writes word 45
     - 5
     - 3,492
   * - inversion coupling, word 400 bit 3 on word 12 bit 21
     - 6
     - 1,560
   * - idempotent coupling to 1, word 7 bit 28 on word 480 bit 17
     - 7
     - 5,088
   * - idempotent coupling to 0, word 256 bit 9 on word 255 bit 9
     - 0
     - 2,046
   * - stuck at 1 on bit 31, which is not compared
     - 5, 64, 31
     - none, and no flag

The fault-free run ends with no flag and the signature 1000, and the
reference's 31 controller mutants each give another signature.
``make c0-memtest-mutant`` checks a faulty memory against the fault-free
expectation, and the test fails as it should. The whole test takes about
11 s and runs in CI.
