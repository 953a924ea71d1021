Link protocol models
====================

The lane credit and striping protocol of the framer is checked in two Murphi
models before the framer's RTL is written. The message model (``model/link.m``)
follows frames and credits between the packer, the two lanes and the
serializer. The pipeline model (``model/pipeline.m``) follows one lane's credit
path cycle by cycle. Both are checked by Rumur (Debian package ``rumur``).

Running the models
------------------

Run ``make -C model`` (or ``sh model/run.sh``). The script checks that Rumur
and a C compiler are installed, generates the C verifier of each run, compiles
it with ``cc -O2 -mcx16``, runs it with at most two threads and a limit of 300
seconds, and prints the state count and the time of every run. Generated files
and logs, with the full counterexample traces, are written to
``build/model/``. The script exits non-zero when a model that must pass reports
an error, a deadlock or a failed invariant, when a run that must produce a
counterexample passes or fails with another message, or when a run exceeds
the limit.

Each run is a copy of a model with some constants changed by the script. The
runs that must fail keep the counterexamples below alive, and they show that
the checks can fail.

Message model
-------------

Sizes
~~~~~

The model is cut to the smallest size at which requests collide:

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - ``SERIAL_DEPTH`` (D), the serializer FIFO and the credit counter
     - 2
     - 8
   * - ``LANE_DEPTH``, payload words in each lane FIFO
     - 2
     - 16
   * - ``QUEUE_DEPTH``, frame descriptors per lane
     - 2
     - 2
   * - ``PAYLOAD_MAX``, payload words in a firing
     - 3
     - up to about 6,000
   * - ``FIRINGS``, firings in a run
     - 2
     - unbounded
   * - ``STATUS_REQUESTS``, status requests in a run
     - 1
     - unbounded
   * - ``RESETS``, resets of the slice in a run
     - 1
     - unbounded

Three payload words are the least that overflow a lane FIFO of two while its
lane has spent both credits on the start and header words. A second run
(``link_three_firings``) takes three firings, one status request, a lane FIFO
of one word, two payload words and no reset. Only with a third firing can a
firing start while a status frame waits for a descriptor, and the full sizes
with three firings did not finish in five minutes.

What it contains
~~~~~~~~~~~~~~~~

The ingress and packer start a firing, write payload words and end the
firing, and raise a status request, each in any order that the specification
allows. A payload word is written to both lane FIFOs or, when either is full,
the firing is discarded on both lanes. Each lane has its FIFO, a queue of frame
descriptors, a credit counter that starts at D, and a sequencer that sends
start, header, payload, trailer, CRC and end, or the abort word in place of
the last three. A status frame is queued on lane 0 only. A sent word travels
to the serializer FIFO, which takes words at any time, and every word taken
returns a credit that travels back to the lane. Every one of these steps is a
separate rule, so a credit and a send fall in either order, which covers a
credit and a send in the same cycle. A reset of the slice may happen at any
point.

A receiver behind each serializer checks every word against the frame it
expects. A word that the receiver does not expect in its state is an error,
and so is a word that a lane sequencer sends without credit or a word that
reaches a full serializer FIFO.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Credit accounting
     - invariant: per lane, credits held + words sent and not yet taken by
       the serializer (on the wire and in its FIFO) + credits on the way
       back = D, also in every state after a reset
   * - No serializer FIFO overflow
     - error when a word reaches a serializer FIFO that holds D words
   * - Frame grammar
     - the receiver's state machine: start, header, payload words in order,
       then trailer, CRC and end, or abort; status start, body, end on lane 0
   * - Same sequence on both lanes
     - when a data frame has closed on both lanes, both must hold the same
       number of payload halves and both must have ended or both aborted
   * - Frame order
     - a start word is an error while any earlier frame (by start event) that
       the lane must carry has not closed; a status start inside an open data
       frame is an error
   * - No deadlock
     - a state with no enabled rule is an error (Rumur's stuck detection),
       except the final state with everything drained
   * - Lanes drain
     - liveness: from every state a state can be reached in which no firing
       is open, every FIFO, queue and wire is empty and both counters are at D

Pipeline model
--------------

The pipeline model runs one lane at D = 2 as a synchronous rule per clock
cycle, with the credit input and the packer write chosen freely in each cycle
(a credit only while the serializer holds a word). It holds the registers that
the plan names and no others: the credit port flop, the credit counter, the
FIFO (flops, head read combinationally) and the lane port flop. The counter's
next value is the counter plus the port flop's credit minus the send of the
same cycle. A word is sent when the counter register is above 0 and a word is
waiting. There is no bypass from the credit port flop to the send decision,
because the plan states none.

It checks credit accounting (counter + credit port flop + lane flop + words
held by the serializer = D), that the counter never needs to exceed D, that
the serializer FIFO never overflows, and the three-cycle rule of the
specification (Credits): a credit pulse in cycle t that meets a counter of 0
with a word waiting is followed by ``laneN_valid`` high in one of the cycles
t + 1 to t + 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Expected
     - States
     - Time
   * - ``link``
     - none
     - pass
     - 3,946,296
     - 104 to 141 s
   * - ``link_three_firings``
     - three firings, lane FIFO of 1, 2 payload words, no reset
     - pass
     - 3,471,476
     - 151 s
   * - ``link_serializer_kept``
     - the serializer is not reset with the slice
     - credit accounting fails
     - 25
     - under 1 s
   * - ``link_serializer_kept_overflow``
     - as above, accounting invariant off
     - serializer FIFO overflow
     - 4,591
     - under 1 s
   * - ``link_plan_queue``
     - no rule for a full descriptor queue
     - descriptor queue full
     - 124
     - under 1 s
   * - ``link_lane_alone``
     - each lane admits and discards alone
     - lanes carry different payload counts
     - 4,631,404
     - 60 to 66 s
   * - ``pipeline``
     - none
     - pass
     - 34
     - under 1 s
   * - ``pipeline_read_register``
     - a registered FIFO read before the lane flop
     - three-cycle rule broken
     - 50
     - under 1 s

The whole script takes about six and a half minutes. About three quarters of
the ``link`` run is the liveness proof that follows the search.

The other checks were each seen to fail once on an edited copy of the model
that is not kept: a sequencer that skips the header word (start not followed
by header), a status frame placed ahead of a waiting data frame (frame order
broken), a lane that loses a returning credit (credit accounting, and with the
invariant off a deadlock), the same with one firing and no status request and
deadlock detection off (liveness "lanes drain" violated), and a counter table
that forgets the send (pipeline credit accounting). A first version of the
model let a new firing take its lane 0 descriptor ahead of a status frame that
was already waiting for one, and ``link_three_firings`` reports it as frame
order broken within 307,093 states.

Findings
--------

Serializer kept through a reset (R4)
  When the slice is reset while the serializer FIFO holds words and the
  serializer is not reset, the counter restarts at D with those words still
  held, so the accounting exceeds D at once. The lane then sends into a full
  serializer FIFO. The rule that ignores a credit above D hides the fault only
  when the serializer empties before the lane sends again. With the
  serializer and its credit return reset by the same ``rst_n``, the
  accounting holds in every state after the reset.

Descriptor queue of two overflows
  The frame descriptors wait in a queue of two per lane, but every firing
  and every status frame needs a descriptor on lane 0 from its start event
  until its end or abort word has been sent, and every firing needs one on
  lane 1. While the serializer withholds credit, each firing is discarded
  and still owes its start, header and abort words, so the number of
  descriptors that wait is not bounded by any depth. The shortest case is a
  data frame still waiting on lane 0, a second firing and a status request.
  The specification does not say what happens then. The model passes with
  the rule proposed below.

One lane starved alone (R5)
  With a payload word admitted to each lane on its own, a lane whose FIFO
  fills aborts its frame while the other completes it, and the lanes carry
  different frames. Joint admission, and a discard on both lanes, removes the
  fault. The model confirms that both lanes then carry the same payload count
  and the same ending for every frame.

Three-cycle credit rule
  The path from a credit pulse to ``laneN_valid`` takes exactly three cycles
  without a bypass: the credit port flop, the counter, then the send into
  the lane flop. The rule holds only if the lane flop is loaded from the
  FIFO head in the cycle of the send decision. A registered FIFO read, or a
  sequencer stage between the counter and the lane flop, makes it four
  cycles (run ``pipeline_read_register``). A FIFO whose output register is
  kept filled ahead of the send is equivalent to a combinational head read.

Everything else
  With the proposed queue rule and the serializer reset with the slice, the
  message model finds no error: no overflow, no deadlock, the lanes drain
  from every state, the frame order holds and both lanes carry the same frame
  words.

Decisions
---------

These points are not fixed by the specification, and the models take them
as follows. The RTL must match them or the models must be changed.

* A frame descriptor counts the payload words admitted for its frame, and
  the sequencer sends payload words until its count of sent words reaches
  that count and the descriptor is closed. A FIFO word therefore needs no end
  flag, which an aborted frame could never carry.
* The reset is one step. It clears the slice, the serializer FIFO, the words
  on the wire and the credits on the way back. This rests on ``RESET_MIN``
  covering the two cycles in which the lanes may still send, on the
  serializer dropping words that arrive during its reset, and on the slice
  ignoring credits during reset.
* A credit that would raise the counter above D is ignored, as the
  specification says. With the serializer reset it never happens, which the
  accounting invariant shows.
* A discard ends the firing for the framer. Later payload words of the
  firing are dropped without being modelled one by one.
* A firing can start only after the previous firing's last payload word has
  been admitted, from the specification (Schedule). A firing has at least one
  payload word, because its first beat is always coded.
* A status request during a firing queues the status frame behind that
  firing's data frame, whose payload keeps flowing until its last word.
* A status frame is start, one body word and end. The four status words and
  their CRC add lane words but no new state.
* Each message step is atomic, so wire and credit delays are arbitrary but
  never reorder words on one lane.

What the models leave out
-------------------------

* Word contents: CRC values, sequence numbers, header and trailer fields.
  Words are tagged with their frame and payload index instead.
* Sizes above those in the table. The message model at D = 3 (over 14
  million states) or with three firings at the full sizes of the table (over
  21 million states) did not finish in five minutes and is not run. The
  properties do not depend on D as such, but a fault that needs more than two
  credits, three payload words, or three firings together with a reset would
  not be seen.
* Merging of status requests, since a run has only one.
* The counters of the status frame (``words_dropped``, ``firings_aborted``).
* Timing in the message model: ``GAP_MIN``, ``DRAIN_MAX`` and the reset
  lengths. Only the pipeline model counts cycles, and only for one lane's
  credit path.
* Two resets in one run, and a reset of the serializer alone.

Proposed specification changes
------------------------------

1. Full descriptor queue (section Discard). The slice's rule is now the one
   in the specification's Discard section, under which status frames hold no
   data frame descriptor, so that no firing is lost at line rate. The models
   keep the rule first proposed here. A firing accepted while either
   lane has no free frame descriptor, or while a status frame waits for one,
   is discarded whole. No word of it goes out on either lane, not even the
   start word. Its payload words count in ``words_dropped``, it counts once
   in ``firings_aborted``, every v_c is set to 0, and its sequence number is
   used, so the receiver sees the gap. A status request that finds lane 0's
   queue full waits and takes the first free descriptor ahead of any later
   firing. The descriptor queue stays at two per lane.
2. Three-cycle rule (section Credits). State that the word is loaded into
   the lane port flop from the FIFO head in the cycle in which the counter is
   above 0, so that the FIFO is read without a register stage or its output
   register is kept filled ahead of the send.
3. Frame descriptors (section Frames). State that the framer keeps the count
   of admitted payload words per frame, so that an aborted frame needs no
   end flag in the FIFO.
4. Reset (section Reset). State that the serializer drops words that reach
   it during its reset and sends no credit until the slice's inputs are
   taken again, which is what makes the reset a clean cut of the credit loop.

Testbench cases
---------------

Each counterexample, and each decision that the models rest on, is a case
for the top-level testbench. The credit accounting assertion is checked in
every cycle of every case: credit counter + words sent and not yet taken by
the serializer model + credits on the way back = 8 per lane.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Reset with a full serializer
     - Start a firing and withhold credit on both lanes until the serializer
       model holds 8 words on each lane. Assert ``rst_n`` for
       ``RESET_MIN`` cycles and reset the serializer model with it. Then run
       a firing with credits at line rate, and send a beat in the first
       cycle in which beats are taken.
     - No word is lost, the accounting holds in every cycle after reset, the
       first word on each lane after reset is a data start with sequence
       number 0, and the cut frame has no end or abort. With the serializer
       model's reset disabled, the bench's overflow check must fire (this
       shows the check works).
   * - Descriptor queue full
     - Set ``LENGTH`` to 2 and withhold credit on lane 0 after the start and
       header of the first firing. Send a status request during the firing,
       then a second and a third firing, each ``GAP_MIN`` cycles after the
       end event of the one before. Then return credit at line rate.
     - Lane 0 carries the first data frame complete, then the status frame,
       then the second data frame; the status frame holds no data frame
       descriptor. The third firing has no word on either lane,
       ``firings_aborted`` is 1, ``words_dropped`` counts its payload words,
       and the next firing's header has sequence number 3 and ``history``
       0.
   * - One lane starved
     - Run a full firing with credit at line rate on lane 0 and none on
       lane 1 after its header, then return credit on lane 1.
     - Both lanes carry start, header, the same number of payload halves and
       an abort word. ``firings_aborted`` is 1 and the next firing decodes
       with ``history`` 0. Repeat with lane 0 starved.
   * - Three-cycle credit
     - Spend all 8 credits of a lane with words still waiting, then give
       single credit pulses at varied spacing, including pulses in
       consecutive cycles.
     - For every pulse in cycle t that meets a counter of 0 with a word
       waiting, ``laneN_valid`` is high in a cycle from t + 1 to t + 3, and
       the counter never exceeds 8.
   * - Credit and send in one cycle
     - Return credit at line rate with a latency chosen so that credit
       pulses fall in cycles in which the lane sends, for a full firing.
     - No credit is lost or gained: the firing drains within ``DRAIN_MAX``
       and the counter is 8 once the serializer model is empty.
   * - Status request during a firing
     - Send a status request in the middle of a firing while credit on lane
       0 is withheld, then return it.
     - Lane 0 carries the data frame complete and then the status frame,
       never a status word inside the data frame.
