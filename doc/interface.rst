Iolaus-CMPR interface
=====================

The slice has one clock, one synchronous reset, the sample bus from the
beamformer, two credited lanes to the cable serializer and eight scan chains.
Every functional input and output is registered at the port, so the budgets
below leave each neighbour a full register-to-register path. ``scan_en`` is
the exception: it goes straight to the clock gates, the SRAM deselect and the
scan multiplexers, and is static in functional mode. The packets, frames and rules
that these ports carry are defined in ``specification.rst``; this page gives
the ports, their timing and the outcome wherever two requests meet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge (A0)
     - Function
   * - ``clk``
     - in
     - 1
     - east, at the middle gap
     - 80 MHz main clock, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least 8 cycles
   * - ``smp_valid``
     - in
     - 1
     - west, at H1
     - a packet is on ``smp_data``; there is no ready
   * - ``smp_data``
     - in
     - 28
     - west, at H1
     - packet: kind in [27:25] (see the specification's Packets)
   * - ``lane0_valid``, ``lane1_valid``
     - out
     - 1 each
     - east, north end
     - a lane word is sent and spends one credit
   * - ``lane0_ctrl``, ``lane1_ctrl``
     - out
     - 1 each
     - east, north end
     - the word is a control word
   * - ``lane0_data``, ``lane1_data``
     - out
     - 16 each
     - east, north end
     - lane word
   * - ``credit0``, ``credit1``
     - in
     - 1 each
     - east, north end
     - credit return; high in n consecutive cycles returns n credits
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs

While ``laneN_valid`` is low, ``laneN_ctrl`` and ``laneN_data`` are 0, except
that ``laneN_data`` may still hold a word in the first idle cycle of a reset
(cycle t + 3 when ``rst_n`` is first low in cycle t).

In B0 the lane and credit ports move to the east third of the north edge.

Port timing
-----------

Budgets count from the mean clock arrival at the registers, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 budget
     - B0 budget
   * - ``smp_valid``, ``smp_data`` input delay
     - 5.0 ns
     - 6.25 ns
   * - ``credit0``, ``credit1`` input delay
     - 5.6 ns
     - 6.8 ns
   * - lane outputs, output delay
     - 5.0 ns
     - 6.25 ns
   * - ``rst_n``, ``scan_*`` in functional mode
     - 5.0 ns
     - 5.0 ns
   * - every port in scan shift (50 ns)
     - 10.0 ns
     - 10.0 ns

Each port is driven by the equivalent of ``sky130_fd_sc_hd__buf_2`` and each
output drives 10 fF.

Cycle rules at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
   * - beats per cycle
     - at most one; a bubble is allowed anywhere
   * - minimum gap between firings
     - 32·B + 64 cycles from the end event (384 at B = 10)
   * - last word of a firing on both lanes
     - within 32·B + 112 cycles of the end event, with credits at line rate
   * - credit to word
     - a credit in cycle t to a lane that waits for credit gives a word by
       cycle t + 3
   * - credits outstanding
     - at most 8 words per lane without a credit
   * - reset length
     - at least 8 cycles
   * - inputs ignored after reset
     - the first 2 cycles with ``rst_n`` high
   * - lanes after ``rst_n`` falls
     - may send in the 2 cycles after the first low cycle, then idle

Requests that meet
------------------

One packet arrives in a cycle at most, so packets are taken in bus order. The
cases below are the ones where two requests meet on one register, counter,
frame or lane. Cycles are port cycles, and the count that a credit meets is
the one defined under Status frames in the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write during a firing
     - the write ends the firing (end event in its cycle), then is applied;
       ``LENGTH`` applies from the next firing accepted
   * - ``CLEAR_HISTORY`` that ends a firing
     - the firing sets its valid depths at the end event and the command then
       clears them, so the next firing is coded without history
   * - status request during a firing
     - ends the firing; the status frame follows that firing's data frame
   * - status request while a status frame waits to start
     - merged into the waiting frame; a request in the last 4 cycles before
       that frame's start word may get a frame of its own
   * - status request while a data frame is open on lane 0
     - the status frame starts after that frame's end or abort word
   * - a firing accepted while a status frame waits
     - the status frame goes first on lane 0 (order of start events); lane 1
       starts the data frame at once. Status frames hold no data frame
       descriptor, so the firing is kept
   * - a firing accepted while either lane holds two data frames that have
       not ended
     - discarded whole; no word of it is sent, and its sequence number is
       used (specification, Discard)
   * - start beat during a firing (early firing)
     - ends the firing, the new firing is refused
   * - credit pulse in cycle t and a word sent (``laneN_valid`` high) in
       cycle t + 2
     - they meet, and the credit count is unchanged; at a count of 8 the
       credit pays for that word and sets no overflow flag
   * - credit pulse in cycle t at a count of 8, with ``laneN_valid`` low in
       cycle t + 2
     - ignored; in A1 it sets the lane's ``credit_overflow`` flag
   * - credit pulse while ``rst_n`` is low or in the first two cycles with
       ``rst_n`` high
     - not taken, so it neither changes the count nor sets a flag
   * - ``CLEAR_COUNTERS`` written in cycle w and a credit pulse that sets a
       flag, in cycle w or earlier (A1)
     - the flag is set, then cleared by the write
   * - ``CLEAR_COUNTERS`` written in cycle w and a credit pulse that would set
       a flag, in cycle w + 1 (A1)
     - the clear wins, and the credit is not counted
   * - ``CLEAR_COUNTERS`` written in cycle w and a credit pulse that sets a
       flag, in cycle w + 2 or later (A1)
     - the flag is set after the clear and stays set
   * - credit pulse in cycle t that sets a flag, and a status frame whose
       start word is sent in cycle s (A1)
     - the flag is in that frame's S3 if t is at most s - 2, and from the
       next status frame on otherwise
   * - overflow while another frame is still draining
     - only the firing whose word found a FIFO full is discarded; words
       already admitted are sent
   * - ``CLEAR_COUNTERS`` and a counted event in the same cycle
     - the clear wins, and the event is not counted
   * - a counter at 0xFFFF and an event
     - the counter stays at 0xFFFF
   * - reset in mid-firing
     - the open frame is left without end or abort, everything returns to the
       state after reset, and the serializer is reset by the same ``rst_n``
   * - ``MEMORY_TEST`` write with the key in cycle P (C0)
     - the memory self-test runs; start beats in cycles P + 1 to P + 10,276
       are refused and counted in ``firings_refused``; ``done`` reads 1 in a
       status frame whose start word is sent from cycle P + 10,278
   * - ``MEMORY_TEST`` write without the key, or any during a test (C0)
     - ignored and counted in ``protocol_errors``, as every write to address
       2 is in A1
   * - status request, ``LENGTH`` or ``CLEAR_*`` write during a test (C0)
     - answered or applied as without a test
   * - ``CLEAR_COUNTERS`` after a test (C0)
     - clears the counters and the credit overflow flags; ``done``, the fail
       flags and the signature stay
   * - reset during a test (C0)
     - the test stops; ``running``, ``done``, the flags and the signature
       read 0
   * - first firing after a test (C0)
     - coded without the previous firing, header ``history`` 0
   * - SRAM accesses of the two channels that share a macro
     - never in the same cycle: channel c and c + 8 arrive at least 8 cycles
       apart and each beat uses at most two accesses in fixed slots; after
       the end event the partial words are written one channel a cycle, in
       channel order, within 17 cycles

Status word S3 in C0
--------------------

Stepping C0 reports its memory self-test in S3. The specification's
section on stepping C0 gives the cycles at which each bit changes.

.. list-table::
   :header-rows: 1

   * - Bits
     - A1
     - C0
   * - [31:16]
     - ``firings_refused``
     - ``firings_refused``
   * - [15:12]
     - 0
     - signature of the last test, 1000 (binary) when it ran in full; 0
       while a test runs and before the first test
   * - [11:4]
     - 0
     - fail flag of macro k in bit 4 + k
   * - [3]
     - 0
     - ``running``
   * - [2]
     - 0
     - ``done``
   * - [1:0]
     - ``credit_overflow`` of lanes 1 and 0
     - the same

Scan
----

In scan shift (``scan_en`` = 1) every flop is on one of eight chains from
``scan_in[i]`` to ``scan_out[i]``, every clock gate is open, and the SRAMs are
deselected. The chains are balanced by count and stitched by placement, so
their order is listed in the hand-off netlist, not here.

In C0 the chains also hold each SRAM wrapper's observation flops and the
test bit. With the test bit at 1 (shifted in), every capture loads the
observation flops with the XOR of the macros' input pins, so the logic in
front of the macros is observed without the macros.
