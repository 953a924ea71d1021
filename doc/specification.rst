Iolaus-CMPR specification
=========================

Iolaus-CMPR is one slice of the probe's channel data compressor. It takes
16 channels of 10-bit RF from the beamformer, two samples a cycle, predicts
every sample from its own channel and from the previous firing, codes the
residuals losslessly with a Rice code, and sends the coded stream to the cable
serializer over two credited 16-bit lanes. The slice never stalls the
beamformer. The probe holds eight slices.

This document defines what you see at the ports: the packets, the registers,
the coded bitstream, the frames, the timing rules and the reset. The ports and
their budgets are tabulated in *Iolaus-CMPR interface*, the requirements on the
surrounding chip in *Integration notes*, and the floorplan and clocking in
*Floorplan, clocking and power*. The testbench's reference model implements
this document and is the executable form of the bitstream.

Parameters
----------

``RICE_BLOCK`` was set from the first synthesis: at 8 the slice came to 26,400
cells, and 10, the largest block accepted, comes nearest the planned 34,000.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RICE_BLOCK`` (B)
     - 10 (6 to 10 allowed)
     - residuals per lane in one coded block
   * - ``CHANNELS``
     - 16
     - channels per slice
   * - ``MAX_LENGTH``
     - 768
     - largest firing length, in samples per channel
   * - ``SERIAL_DEPTH`` (D)
     - 8
     - serializer FIFO depth per lane, and the credit counter's start value
   * - ``LANE_FIFO_DEPTH``
     - 16
     - lane words held per lane inside the slice
   * - ``GAP_MIN`` (G)
     - 32·B + 64 cycles (384 at B = 10)
     - minimum gap between firings, derived below
   * - ``DRAIN_MAX``
     - 32·B + 112 cycles (432 at B = 10)
     - latency from a firing's end event to its END word on both lanes
   * - ``RESET_MIN``
     - 8 cycles
     - minimum length of a reset
   * - ``RESET_IGNORE``
     - 2 cycles
     - cycles after reset in which the inputs are still ignored

Samples and firings
-------------------

A sample is a 10-bit two's complement value. A firing delivers ``LENGTH``
samples for every channel, where ``LENGTH`` is a register (even, 2 to 768,
reset value 768). Depth ``d`` counts the samples of one channel within the
firing from 0.

The sample bus carries one beat per cycle when ``smp_valid`` is high. A sample
beat (kind 0) holds the samples at depths 2j and 2j+1 of one channel. Channels
arrive in the fixed order 0 to 15, so beat j of channel c is the
(16·j + c)-th beat of the firing. A firing of ``LENGTH`` samples therefore
has 8·``LENGTH`` beats (6,144 at 768). A cycle with ``smp_valid`` low inside a
firing is a bubble: nothing happens, and the firing goes on with the next beat.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind ``smp_data[27:25]``
     - Packet
     - Fields
   * - 0
     - sample beat
     - ``[9:0]`` sample at depth 2j, ``[19:10]`` sample at depth 2j+1,
       ``[23:20]`` channel, ``[24]`` start of firing
   * - 1
     - register write
     - ``[19:16]`` address, ``[15:0]`` data, ``[24:20]`` ignored
   * - 2
     - status request
     - ``[24:0]`` ignored
   * - 3 to 7
     - reserved
     - counted as protocol errors, otherwise ignored

Firing sequence
~~~~~~~~~~~~~~~

The ingress is in one of three states: ready, firing, or gap.

* In the ready state, a sample beat with the start flag set and channel 0 is
  accepted as beat 0 of a new firing. The firing takes the ``LENGTH`` in force
  at that cycle.
* In the firing state, a sample beat without the start flag whose channel is
  the expected one is accepted. The beat that completes 8·``LENGTH`` beats is
  the end event of the firing (a normal end).
* Any other packet in the firing state ends the firing early. Its cycle is the
  end event. A sample beat that ends a firing is dropped. A register write or a
  status request that ends a firing then takes effect as it would in the gap.
* After the end event the ingress is in the gap state for ``GAP_MIN`` cycles.
  If the end event is in cycle T, a start beat is accepted in cycle T + G or
  later, and refused in cycles T + 1 to T + G - 1.

Each case, and how it is counted in the status frame:

.. list-table::
   :header-rows: 1

   * - Packet
     - State
     - Outcome
     - Counter
   * - start beat, channel 0
     - ready
     - new firing
     - ``firings_accepted``
   * - start beat, channel 1 to 15
     - ready
     - dropped
     - ``protocol_errors``
   * - start beat, any channel (an early firing)
     - firing
     - ends the firing early; the beat is dropped and the new firing refused
     - ``firings_refused``
   * - start beat, any channel (an early firing)
     - gap
     - dropped, the new firing refused
     - ``firings_refused``
   * - beat without start, expected channel
     - firing
     - accepted
     - none
   * - beat without start, other channel (out of order)
     - firing
     - ends the firing early; the beat is dropped
     - ``protocol_errors``
   * - beat without start (a stray beat)
     - ready or gap
     - dropped
     - none
   * - register write, status request, reserved kind
     - firing
     - ends the firing early, then as below
     - as below
   * - register write, known address and legal value
     - any
     - applied
     - none
   * - register write, unknown address or illegal ``LENGTH``
     - any
     - ignored
     - ``protocol_errors``
   * - status request
     - any
     - a status frame is queued
     - none
   * - reserved kind
     - any
     - ignored
     - ``protocol_errors``

A long firing (more beats than ``LENGTH`` gives) ends normally at its last
expected beat. The beats after it are stray beats of the gap and are dropped
silently. The beats of a refused firing are dropped the same way.

Every beat of a firing is counted. Channel c of a firing that ended after N
beats holds n_c = floor(N / 16) + (1 if c < N mod 16 else 0) beats, which is
2·n_c samples. The frame trailer carries N.

Prediction
----------

For each accepted beat of channel c at beat index j, lane 0 codes the sample at
depth d = 2j and lane 1 the sample at depth d = 2j + 1. Both lanes use the same
rule. Let x[d] be this firing's sample of the channel and y[d] the previous
firing's sample of the channel at the same depth. With v_c the valid depth of
the channel (below), y[d] reads as 0 when d is not below v_c. x[-1] and y[-1]
are defined as 0 and count as valid, so they never hold a sum.

.. list-table::
   :header-rows: 1

   * - Predictor
     - Code
     - Prediction P
   * - previous sample
     - 0
     - x[d-1]
   * - previous firing
     - 1
     - y[d]
   * - planar
     - 2
     - x[d-1] + y[d] - y[d-1], modulo 1024
   * - mean
     - 3
     - floor((x[d-1] + y[d]) / 2), with signed operands

The residual is e = x[d] - P modulo 1024, read as a signed 10-bit value
(-512 to 511). It is mapped to z = 2e for e >= 0 and z = -2e - 1 for e < 0,
so z lies in 0 to 1023.

The predictor is chosen per channel and per block. Block 0 of every firing uses
the previous sample. For every block, the slice sums |e| over the block's
residuals of both lanes for each of the four predictors. Such a sum is held at
16383 (its maximum) for predictors 1 to 3 once any residual of the block read
y[d] or y[d-1] at a depth that is not valid. The predictor of block r + 1 is
the one with the smallest sum of block r, the lowest code on a tie.

Valid depth
~~~~~~~~~~~

The line store holds the previous firing. v_c is the number of samples of
channel c that it holds from that firing:

* At reset, v_c = 0 for every channel.
* At the end event of an accepted firing, v_c = 2·n_c, the samples of the
  channel that this firing wrote.
* A discarded (aborted) firing, a ``CLEAR_HISTORY`` command and a reset set
  every v_c to 0. These take effect before the next firing is accepted.

The frame header's ``history`` bit is 1 when any v_c is above 0 at the start
of the firing. The receiver must use y only from the frame before, and only
where that frame had a good CRC. After a frame that it could not check, the
receiving system must write ``CLEAR_HISTORY`` before the next firing, so that
the slice codes the next firing without the previous one.

Rice coding
-----------

Block r of channel c holds the residuals of beats rB to min((r+1)B, n_c) - 1,
so p residuals per lane, where p = B except in the channel's last block. Each
lane codes its p residuals with one parameter k:

* The code of z with parameter k is q = floor(z / 2^k) one bits, a zero bit,
  and the k low bits of z, most significant first. Its length is q + 1 + k.
* k may be 0 to 8, and only where every code of the lane's block is at most
  10 bits long.
* Of those, the k with the smallest total length is chosen, the smaller k on
  a tie.
* If no k qualifies, the block is raw: each residual is sent as the 10 bits of
  z, most significant first.

Each lane's block starts with a 6-bit header: a 4-bit field with k (0 to 8) or
15 for raw, then the 2-bit predictor code, most significant first.

Bitstream
~~~~~~~~~

The stream of a firing is the sequence of its blocks ordered by block index r,
then by channel c. A block pair is coded as both lanes in lockstep. Its bits
are, in order: lane 0's header and first code, lane 1's header and first code,
then for each further residual i, lane 0's code i followed by lane 1's code i.

The stream is packed into 32-bit words, most significant bit first: the first
bit of the stream is bit 31 of the first payload word. After the last block the
stream is padded with zero bits to a whole word. A decoder learns B from the
header and every n_c from the trailer, so it can split the stream without other
information.

At most 32 bits enter the packer in a cycle. The average at B = 10 with raw
blocks is 2 x (10·10 + 6) / 10 = 21.2 bits a cycle against the lanes' 32.

Frames
------

Each lane word is 16 bits with a control flag. A 32-bit frame word is striped
over the lanes: bits [15:0] on lane 0 and bits [31:16] on lane 1, in the same
position of both lanes' sequences.

Control words (``laneN_ctrl`` = 1) carry a kind in ``[15:8]`` and a sequence
number in ``[7:0]``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Lanes
   * - 0x01
     - data frame start
     - both
   * - 0x02
     - data frame end
     - both
   * - 0x03
     - data frame abort
     - both
   * - 0x11
     - status frame start
     - lane 0
   * - 0x12
     - status frame end
     - lane 0

A data frame is, on each lane: start, the header word, the payload words, the
trailer word, the CRC word, end. Its sequence number is the count of firings
accepted since reset, modulo 256, starting from 0. A status frame's sequence
number is the count of status frames sent since reset, modulo 256.

.. list-table:: Header word H
   :header-rows: 1

   * - Bits
     - Field
   * - [31:24]
     - 0xC7, the frame format
   * - [23:16]
     - sequence number
   * - [15:12]
     - B
   * - [11]
     - history
   * - [10]
     - 0
   * - [9:0]
     - ``LENGTH`` of this firing

.. list-table:: Trailer word T
   :header-rows: 1

   * - Bits
     - Field
   * - [31:24]
     - 0xE7
   * - [23:13]
     - 0
   * - [12:0]
     - N, the beats that the firing accepted

The CRC word is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected,
initial value and final XOR 0xFFFFFFFF) over H, the payload words and T, each
word taken as four bytes with bits [7:0] first. It equals zlib's ``crc32`` of
those words written little-endian.

Status frames
~~~~~~~~~~~~~

A status frame goes out on lane 0 only: status start, the words S0 to S3 and
their CRC word (each 32-bit word sent as bits [15:0] and then bits [31:16]),
and status end. That is 12 lane words. Lane 1 is idle meanwhile unless it
carries a data frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits [31:16]
     - Bits [15:0]
   * - S0
     - 0x5C in [31:24], B in [19:16]
     - ``LENGTH`` in [9:0]
   * - S1
     - ``firings_accepted``
     - ``firings_aborted``
   * - S2
     - ``words_dropped``
     - ``protocol_errors``
   * - S3
     - ``firings_refused``
     - ``credit_overflow`` of lane 1 in [1] and of lane 0 in [0] (A1 on), 0
       in A0

The CRC word is computed over S0 to S3 as for a data frame. The counters are
16 bits, stop at 0xFFFF and are cleared by reset and by ``CLEAR_COUNTERS``.
``words_dropped`` counts payload words not sent because of a discard. The
words are taken in the cycle in which the status start word is sent.

Bits [15:2] of S3 are always 0. In stepping A0, S3[1:0] are 0 as well. From
stepping A1 on, they hold one credit overflow flag per lane, which reports a
credit that the serializer returned without owing it (see Credits). A fault on
the cable's credit return or a serializer reset alone can cause one, and the
words lost in the serializer's FIFO follow later. Cycles below are port
cycles.

* A credit pulse in cycle t meets the word sent in cycle t + 2 and the credit
  count that holds every word sent up to cycle t + 1 and every credit taken up
  to cycle t - 1. Credits while ``rst_n`` is low and in the first two cycles
  with ``rst_n`` high are not taken (see Reset).
* A taken credit sets the lane's ``credit_overflow`` when that count is 8 and
  ``laneN_valid`` is low in cycle t + 2, which is the credit that the counter
  ignores. A credit that meets a sent word at a count of 8 pays for that word
  and sets no flag.
* The flag stays set until reset or ``CLEAR_COUNTERS``. A write of
  ``CLEAR_COUNTERS`` in cycle w clears the flags set by credits up to cycle
  w. A credit in cycle w + 1 meets the clear, which wins, so that credit is
  not counted, and a credit from cycle w + 2 on sets the flag again.
* The status frame whose start word is sent in cycle s holds the flags set by
  credits up to cycle s - 2 and cleared by writes up to cycle s - 3. The
  status CRC covers the flags with the rest of S3.

*Iolaus-CMPR interface* lists each of these cases under Requests that meet.

Frame order
~~~~~~~~~~~

Frames go out on lane 0 in the order of their start events: a data frame's is
the acceptance of its firing, a status frame's is the request. A status frame
requested during a firing therefore follows that firing's data frame, which
the request ended. A request while another status frame is waiting to start
is merged into the waiting frame, and keeps that frame's place in the order. A
request in the last 4 cycles before that frame's start word may get a frame of
its own.

Credits
-------

Each lane has a credit counter that starts at D = 8 after reset. A lane sends a
word (``laneN_valid`` high) only in a cycle in which its counter is above 0,
and the word costs one credit. ``creditN`` high in n consecutive cycles
returns n credits. A credit and a send in the same cycle leave the counter
unchanged. A credit that would raise the counter above 8 is ignored.

A credit pulse in cycle t that reaches a lane whose counter is 0 while it has a
word to send makes ``laneN_valid`` high no later than cycle t + 3. The path is
the credit port flop, the counter, and the lane flop, which is loaded from the
FIFO head (or from an output register that is kept filled ahead of the send)
in the cycle in which the counter is above 0. A registered FIFO read in that
path would make it four cycles.

Each lane holds a FIFO of 16 payload words. A payload word of the packer is
written to both lanes' FIFOs in the same cycle, or to neither. Header,
trailer, CRC and control words are inserted at the lane side of the FIFOs, so
the FIFOs can take a payload word in every cycle.

Discard
~~~~~~~

If a payload word finds either FIFO full, the slice discards the rest of the
firing on both lanes. Each lane sends the words that it has already admitted,
then the abort control word in place of the trailer, CRC and end. Every
dropped payload word counts in ``words_dropped``, and the firing counts once in
``firings_aborted``. Every v_c is set to 0, so the next accepted firing is
coded without this one and its header has ``history`` = 0. The receiver
resynchronizes at that firing. The clear takes effect at the discard. For a
firing discarded whole, that is from the beat 3 cycles after its start beat
on. For a discard in mid-frame the beat is not specified. The beats of the
discarded firing that the slice takes after the clear are coded without the
previous firing, and ``words_dropped`` counts the payload words of that
coding. Each such beat reads y[d] as 0, and only the lane 0 sample
of a channel's first such beat still takes y[d-1] as the channel's previous
beat read it.

Each lane keeps the data frames that it still has to send (header, trailer,
CRC, the count of payload words admitted, and whether the frame was
discarded) in a queue of two data frame descriptors. A data frame holds its
descriptor on each lane from its start event until its end or abort word is
sent on that lane. Status frames hold none of these descriptors. Lane 0 keeps
one status frame waiting to start beside the one it may be sending, and
merges a later request into the waiting frame (see Frame order), so status
requests never take a data frame's place. While the serializer withholds
credit, every discarded firing still owes its start, header and abort words,
so no queue depth would be enough. The rule is therefore:

* A firing accepted while either lane holds two data frames that have not
  ended is discarded whole. No word of it is sent on either lane. It counts
  once in ``firings_aborted`` and its payload words in ``words_dropped``,
  every v_c is set to 0, and its sequence number is used, so the receiver
  sees the gap in the sequence numbers.
* Status frames never cause a discard. With credits at line rate, the frame
  of the previous firing is the only one that can still hold a descriptor
  when a firing starts ``GAP_MIN`` cycles after its end event, so no firing
  is discarded.

Schedule
--------

The coders run at the input rate, so each block must be coded before the
block buffer that holds it is written again. The slice aligns the block
boundaries of all channels and gives every channel two block buffers per lane,
which it uses in turn.

In steady state the 16 channels complete block r within 16 cycles of each
other (channel c's last beat of the block is at cycle 16·(rB + B - 1) + c of
the firing). Each coder takes one block at a time, one residual a cycle, so it
works through the 16 blocks in channel order in 16·B cycles, while every
channel fills its second buffer with block r + 1. The first buffer is free
again before block r + 2 begins.

At the end event the last, partial blocks of all channels are queued in
channel order behind the full blocks still waiting. At most 32 blocks wait
then (16 full, 16 partial), so the coders finish within 32·B cycles plus the
pipeline, which is under 64 cycles from the port to the packer's last word.
The next firing may start only once the last payload word of this firing has
reached the lane FIFOs, so that a discard is known before the next firing
reads the line store. That gives ``GAP_MIN`` = 32·B + 64 cycles.

``DRAIN_MAX`` adds 48 cycles for the FIFO, the trailer, CRC and end words at
line-rate credits.

Latencies inside the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit rule applies once a lane has a word to send. The slice has a word
ready no later than the cycles below, counted from the port event. The status
words include every counted event at least 16 cycles older than the cycle in
which the status start word is sent, and every ``LENGTH`` or
``CLEAR_COUNTERS`` write at least 16 cycles older; a later write may or may
not show in them.

A ready word is sent in that cycle if the lane's counter is above 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Ready by
   * - start and header of a data frame
     - 16 cycles after its start beat, or 1 cycle after the end or abort word
       of the lane's frame before it, whichever is later
   * - status start
     - 64 cycles after the request, once every earlier frame of lane 0 has
       ended
   * - the words after a status start word
     - the first 2 cycles after it, each later one 1 cycle after the word
       before
   * - trailer, CRC and end
     - ``GAP_MIN`` + 8 cycles after the end event
   * - abort
     - ``GAP_MIN`` + 8 cycles after the end event, for a firing discarded in
       mid-frame

A data frame's descriptor is free again in the cycle after its end or abort
word is sent. Whether a firing accepted within 8 cycles of that moment finds the
descriptor free is not specified; either outcome of the descriptor rule
above may occur then.

Throughput
~~~~~~~~~~

A full-rate firing offers a beat in every cycle, two samples a cycle. Nothing
is lost as long as the serializer returns credits at line rate.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``LENGTH``
     - [9:0]
     - 768
     - firing length in samples per channel; a write whose 16-bit value is
       odd, below 2 or above 768 is ignored and counted
   * - 1
     - ``CONTROL``
     - [0] ``CLEAR_HISTORY``, [1] ``CLEAR_COUNTERS``
     - 0
     - commands; bits [15:2] are ignored, and the bits read as 0 after the
       cycle of the write

A write of ``LENGTH`` takes effect for the next firing accepted. There is no
register read: the status frame reports the state.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least
``RESET_MIN`` = 8 cycles. The slice's own reset follows ``rst_n`` through two
register stages, so:

* Beats and credit pulses in the cycles in which ``rst_n`` is low, and in the
  first two cycles in which it is high again, are ignored. A beat or credit in
  the third cycle is taken.
* If ``rst_n`` is first low in cycle t, the lanes may still send words in
  cycles t + 1 and t + 2. From cycle t + 3 until the reset ends,
  ``laneN_valid`` and ``laneN_ctrl`` are 0.
* The serializer's lane FIFOs and credit return must be reset by the same
  ``rst_n`` (see *Integration notes*, Reset). The serializer drops any word that
  reaches it during its reset and returns no credit until the slice takes
  inputs again. Otherwise the credit counters restart
  at 8 while the serializer still holds words, and words are lost.

After reset every counter is 0, ``LENGTH`` is 768, every v_c is 0, both
sequence numbers are 0, both credit counters are 8, the FIFOs are empty, the
lanes are idle and the ingress is ready. A firing cut by a reset is never
closed on the lanes: neither end nor abort follows its last word. The
receiver, reset with the slice, starts again at the next start word.

Scan
----

``scan_en`` selects shift mode for every flop. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. The RTL drives ``scan_out`` low; the chains
are stitched after placement. During shift the SRAM wrappers hold the chip
select and write enable inactive, and every clock gate is open.

384-sample derivative
---------------------

The derivative ``cmpr_384`` serves probes whose firings hold at most 384
samples a channel. Its function is that of stepping A1, with the credit
overflow flags in S3[1:0], and with a smaller line store. Everything in this
specification holds for it except the items in the table below. In particular
``GAP_MIN``, ``DRAIN_MAX``, the frame formats, the latencies and the
throughput of two samples a cycle are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 and A1
     - Derivative
   * - ``MAX_LENGTH``
     - 768
     - 384
   * - ``LENGTH`` reset value
     - 768
     - 384
   * - legal ``LENGTH`` write
     - even, 2 to 768
     - even, 2 to 384
   * - beats in a firing of ``MAX_LENGTH``
     - 6,144
     - 3,072
   * - line store macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - words of channel k in SRAM k mod 8
     - 0 to 255 (k < 8), 256 to 511 (k >= 8)
     - 0 to 127 (k < 8), 128 to 255 (k >= 8)

A ``LENGTH`` write is judged on all 16 bits of the write data. A write that
is odd, below 2 or above 384 is ignored and counted in ``protocol_errors``,
as every illegal write is, so 386, 768 and 770 are ignored, and 770 is never
taken as 258. The ``LENGTH`` field of the frame header and of S0 keeps its
10 bits.

The line store holds three samples a word and uses port 0 of each macro
only. Port 1 is tied off. The access schedule and the valid-depth rules of
*Valid depth* are those of release 1.2, so v_c is at most 384 and a depth
at or past v_c reads as 0.

Stepping C0: memory self-test
-----------------------------

Stepping C0 (level ``cmpr_c0``) is a full-layer stepping of stepping A1's
function in A0's die on B0's pins. It adds a memory self-test of the eight
line store macros and observation of their input cones in capture (see
*Scan* below). With no test started, every port behaves as in A1: the test
starts only on the key below, which no value up to 1023 and no write that A1
ignores can hold. Everything in this specification holds for C0 except the
items of this section. Cycles in this section are port cycles: cycle n is the
cycle in which a value is on the pins, and a register write in cycle P is the
packet on ``smp_data`` in cycle P.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Function
   * - 2
     - ``MEMORY_TEST``
     - [15:4] key, [3] ``INJECT``, [2:0] ``MACRO``
     - a write whose bits [15:4] hold 0xA5C starts the test while no test
       runs; ``INJECT`` = 1 asks for fail injection on macro ``MACRO``

A write to address 2 that does not start a test is ignored and counted in
``protocol_errors``, as every write to address 2 is in A1: a value whose bits
[15:4] are not 0xA5C, and any write to address 2 while a test runs (a second
start included). A write that starts a test is not counted. ``CONTROL`` keeps
bits [15:2] ignored, as in A1. A start write that ends a firing early ends it
as any register write does (see *Firing sequence*): the firing is closed on
the lanes as an early end, and the test begins as below.

Algorithm
~~~~~~~~~

The test is March C- on port 0 of all eight macros in parallel, over all 512
words and bits [29:0] of each, the bits that the function writes and reads.
Bits 31 and 30 are written 0 and not compared, since no function reads them.
It runs once with each of two data backgrounds, solid first and then
checkerboard. With background b, "0" at word a is the word D_b(a) and "1" its
inverse:

* solid: D(a) = 0 at every word;
* checkerboard: bit i of D(a) is (i + a) mod 2, so 0x2AAAAAAA at an even word
  and 0x15555555 at an odd word.

For each background, in this order, one access a cycle, the two accesses of a
word in consecutive cycles:

1. up (w0): word 0 to 511, write 0;
2. up (r0, w1): read expecting 0, then write 1;
3. up (r1, w0);
4. down (r0, w1): word 511 to 0;
5. down (r1, w0);
6. up (r0).

That is 10 accesses a word, 5,120 for a background and 10,240 for the test,
numbered i = 0 to 10,239 in the order issued. Access i is taken by the macros
at the clock edge at the end of cycle P + 35 + i, where P is the cycle of the
start write. The 34 cycles before the first access let the line store finish
the writes of a firing that the start write ended.

A read's word is captured by the wrapper on the next edge, as in the
function, and compared with the expected word on the edge after that: the
compare of access i is at the end of cycle P + 37 + i. A mismatch in any of
bits [29:0] sets the macro's fail flag.

Fail injection: with ``INJECT`` = 1, the first compare of the test (access
512, the read of word 0 in element 2 of the solid background) expects the
inverse of the word on macro ``MACRO`` only, so that its flag is set and, on
good macros, no other. The accesses issued are the same as without
injection.

The test is done at the end of cycle P + 10,277. From cycle P + 1 until then
it runs.

Signature
~~~~~~~~~

The controller folds every access that it issues into a 4-bit signature s.
At the start s = 0101 (binary). For access i with word address a (9 bits),
write bit w (1 for a write) and data word d (the word written, or for a read
the word that it expects, before any injection), let e be the XOR of the even
bits d[0], d[2], ..., d[28] and o the XOR of the odd bits d[1], ..., d[29].
For the words of the algorithm e and o are the values of the even and odd
bits. With the 12-bit vector v = {o, e, w, a[8:0]} (o in bit 11):

* c = v[3:0] XOR v[7:4] XOR v[11:8];
* s becomes {s[2], s[1], s[0] XOR s[3], s[3]} XOR c.

This is a shift by x modulo x^4 + x + 1 with c added. After all 10,240
accesses s = 1000 (binary) whatever the memories hold. A change of direction,
background, element order, write bit, polarity or address bit gives another
signature.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - S3 bits
     - Name
     - Value
   * - [1:0]
     - ``credit_overflow``
     - as in A1
   * - [2]
     - ``done``
     - 1 from the end of a test until reset or the next start
   * - [3]
     - ``running``
     - 1 while a test runs
   * - [11:4]
     - ``fail``
     - bit 4 + k is the fail flag of macro k, set by the compare that finds a
       mismatch, so that it shows while the test runs
   * - [15:12]
     - ``signature``
     - s once the test is done (``done`` = 1); 0 while it runs and before the
       first test
   * - [31:16]
     - ``firings_refused``
     - as in A1

The status frame whose start word is sent in cycle t holds the results as the
registers hold them in cycle t, that is after every edge up to the end of
cycle t - 1, as for the credit overflow flags. The test sets ``running`` at
the end of cycle P + 1 and clears it, setting ``done``, at the end of cycle
P + 10,277. So ``running`` reads 1 in a frame with t from P + 2 to
P + 10,277, ``done`` reads 1 from t = P + 10,278, and a flag set by the
compare of access i reads 1 from t = P + 38 + i. A start clears ``done`` and
so hides the signature at the end of cycle P + 1, and clears the flags at the
end of cycle P + 2. Reset clears them all. ``CLEAR_COUNTERS`` does not clear them; it
clears the counters and the credit overflow flags as in A1.

During a test
~~~~~~~~~~~~~

* A start beat (any channel) whose cycle is P + 1 to P + 10,276 is refused
  and counted in ``firings_refused``, as a start beat in the gap is; the beats
  of the refused firing are dropped as stray beats. A start beat in cycle
  P + 10,277 or later is taken as in A1.
* A status request is answered as in A1.
* ``LENGTH``, ``CLEAR_HISTORY`` and ``CLEAR_COUNTERS`` writes apply as in A1.
* Another write to address 2, a start included, is ignored and counted in
  ``protocol_errors``. This holds for a write in cycles P + 1 to P + 10,277;
  a write with the key in cycle P + 10,278 or later starts a new test. A
  write is taken one cycle later than a start beat, because a start beat in
  cycle P + 10,277 is judged after the test has ended and a write in that
  cycle is judged while it ends.
* A reset aborts the test: ``running``, ``done``, the flags and the signature
  read 0 after it, as after any reset.
* The test leaves its patterns in the macros. At its end every v_c is set to
  0 and the header's ``history`` bit to 0, as ``CLEAR_HISTORY`` does, so the
  first firing accepted after a test is coded without the previous firing.

A test therefore takes 10,277 cycles from the write, about 128.5 us at
80 MHz. With every macro good and no injection it ends with ``done`` = 1,
``running`` = 0, no flag and the signature 1000.

Scan
~~~~

C0 adds observation flops to the chains: each SRAM wrapper compacts its
macro's input pins (``csb0``, ``web0``, ``addr0``, ``din0`` and the enable of
the macro's clock gate) by XOR into observation flops, so that in capture the
logic that drives them is observed without the macro. The flops load only
through a clock gate that opens in shift and when the test bit is 1. The test
bit is a flop on a chain that holds its value, is cleared by reset and is
written by no packet; in the function it is 0, so the observation flops never
load. A test program that shifts a 1 into it observes the macros' input cones
in every capture.
