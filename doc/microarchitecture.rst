Iolaus-CMPR microarchitecture
=============================

This document describes the RTL units and the signals between them. The
behaviour at the ports is defined in ``specification.rst``. Every unit is one
module in ``rtl/``, and all flops are clocked by ``clk`` or by a clock gate on
``clk`` on the rising edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Region
     - Function
   * - ``u_ingress``
     - ``cmpr_ingress``
     - port flops at H1's west end, decode in the strip
     - packet decode, firing state, channel order, beat count, gap counter
   * - ``u_regs``
     - ``cmpr_regs``
     - strip
     - ``LENGTH``, commands, status counters
   * - ``u_linestore``
     - ``cmpr_linestore``
     - strip, with one read group in each channel
     - word packing and unpacking, valid depths, SRAM access schedule
   * - ``u_linestore.u_sram[k].u_wrapper``
     - ``cmpr_sram``
     - H1 (k = 0 to 3), H2 (k = 4 to 7)
     - one macro, read capture flops, shift protection
   * - ``u_predictor``
     - ``cmpr_predictor``
     - strip
     - both lanes: candidates, residuals, sums, choice
   * - ``u_rice0``, ``u_rice1``
     - ``cmpr_rice``
     - east half of H1 (lane 0), of H2 (lane 1)
     - block buffers, block queue, k choice, codes
   * - ``u_packer``
     - ``cmpr_packer``
     - strip, middle
     - 64-bit accumulator, 32-bit words
   * - ``u_framer``
     - ``cmpr_framer``
     - strip, north end
     - lane FIFOs, frames, CRC, credits, status frames, lane and credit port
       flops
   * - ``u_linestore.u_group0``, ``u_group1``
     - ``cmpr_read_group``
     - H1, H2
     - 4:1 read multiplexer and register of one channel's macros
   * - ``u_framer.u_crc*``
     - ``cmpr_crc32``
     - strip
     - one 32-bit step of the CRC-32
   * - ``*u_gate*``
     - ``cmpr_clock_gate``
     - beside its flops
     - ``sky130_fd_sc_hd__sdlclkp_1`` with the test enable on ``scan_en``

Reset and clock gates
---------------------

The top registers ``rst_n`` twice (``rst_port_q`` then ``reset_n``).
``reset_n`` is the synchronous, active-low reset of every control flop.
Datapath flops that are written before they are read have no reset.

``cmpr_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. Every gate drives flops of one region only: 16 gates for the
per-channel state of the predictor, and 16 in each ``cmpr_rice`` for the
channel's block buffers. A gate's enable is high only in cycles that write its
channel's flops. ``test_enable`` is ``scan_en``.

Beat stream
-----------

``cmpr_ingress`` to ``cmpr_linestore``, ``cmpr_regs`` and ``cmpr_framer``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - an accepted beat
   * - ``beat_channel``
     - 4
     - its channel
   * - ``beat_index``
     - 9
     - j, the beat's index within its channel
   * - ``beat_sample0``, ``beat_sample1``
     - 10 each
     - samples at depths 2j and 2j + 1
   * - ``beat_first``
     - 1
     - beat 0 of a firing (with ``beat_valid``)
   * - ``fire_end``
     - 1
     - one-cycle pulse at the end event, in the cycle of the last accepted beat
       or later, never with ``beat_valid`` of a later firing
   * - ``fire_beats``
     - 13
     - N, valid with ``fire_end``
   * - ``fire_length``
     - 10
     - the firing's ``LENGTH``, valid with ``beat_first``
   * - ``write_valid``, ``write_address``, ``write_data``
     - 1, 4, 16
     - a register write
   * - ``status_request``
     - 1
     - a status request, after the ``fire_end`` that it caused
   * - ``event_accepted``, ``event_refused``, ``event_protocol``
     - 1 each
     - counter increments

Residual stream
---------------

``cmpr_linestore`` passes every beat, delayed by its fixed read latency, to
``cmpr_predictor`` with ``y[2j]`` and ``y[2j+1]`` (0 where not valid) and a
valid flag for each. The end event travels with the beats as a token, so
``cmpr_predictor`` raises ``res_flush`` after the firing's last residual.

``cmpr_predictor`` to both ``cmpr_rice`` instances:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - a residual pair
   * - ``res_channel``
     - 4
     - channel
   * - ``res_position``
     - 4
     - position in the block, 0 to B - 1
   * - ``res_block_end``
     - 1
     - this pair completes a block of B
   * - ``res_predictor``
     - 2
     - predictor code of the block (the same for every pair of the block)
   * - ``res_zigzag0``, ``res_zigzag1``
     - 10 each
     - z of lane 0 and lane 1; each ``cmpr_rice`` takes its own lane's
   * - ``res_flush``
     - 1
     - one-cycle pulse at least one cycle after the firing's last
       ``res_valid``, and before the next firing's first

Both ``cmpr_rice`` instances see the same control signals, so they choose the
same block in the same cycle and stay in lockstep. Each channel keeps its two
block buffers as one chain of 2·B residuals behind the channel's clock gate.
A residual enters at the head, so a completed block moves to the far half
when the next block fills, and it is copied out to the coder before the chain
can push it out. The chain needs no write multiplexer, which saves about
1,800 cells a lane against two addressed buffers. A full block is queued when
``res_block_end`` arrives. At ``res_flush`` every channel with a partial block
is queued in channel order, and the last queued block carries the end of the
stream.

Code stream
-----------

``cmpr_rice`` (lane 0 and lane 1) to ``cmpr_packer``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``item_valid``
     - 1
     - both lanes present an item this cycle
   * - ``item_bits``
     - 16
     - header (first item of a block) and code, right-aligned, first bit
       most significant
   * - ``item_length``
     - 5
     - bits in the item, 1 to 16
   * - ``item_last``
     - 1
     - the last item of the firing

``cmpr_packer`` appends lane 0's item, then lane 1's, to a 64-bit accumulator
and emits a 32-bit word whenever it holds 32 bits or more. After ``item_last``
it pads to a word. To keep the fill-level loop short, the two item lengths are
added one stage ahead of the accumulator, so the loop holds a two-operand add.

Word stream
-----------

``cmpr_packer`` to ``cmpr_framer``: ``word_valid``, ``word`` (32 bits),
``word_last`` (the firing's last payload word). ``cmpr_framer`` also takes
``beat_first`` and ``fire_length`` (frame start and header), the
``history_any`` output of ``cmpr_linestore`` (any valid depth above 0),
``fire_end`` and ``fire_beats`` (trailer), ``status_request`` and the status
words ``status_word0`` to ``status_word3`` from ``cmpr_regs``. It returns
``event_abort`` (one pulse per discarded firing, which also clears the valid
depths) and ``event_dropped`` (one pulse per dropped payload word).

``fire_end`` always reaches the framer before the firing's last payload word,
because the coding latency is far longer than the path from the ingress. The
coders need the next firing's first ``res_valid`` after the previous
``item_last``; at B = 10 the last payload word of a firing reaches the FIFOs
about 218 cycles after the end event, against ``GAP_MIN`` - 1 = 383, and an
assertion checks the order.

Each lane has a sequencer after its FIFO. It sends the start and header words
when a frame opens, the FIFO's payload words, and after the last one the
trailer, CRC and end words (or the abort word). The CRC is computed on the
input side as the payload words are admitted, and held with the trailer for
the lane side. Data frame descriptors (header, trailer, CRC, the write
pointer at the frame's close, abort) wait in a queue of two per lane, so a
FIFO word needs no end flag. A firing is admitted when both lanes have a
data descriptor free. The status frame has its own descriptor on lane 0
(``status_queued`` and the position in the data queue where it was taken),
which a request fills at once unless a status frame already waits, so
status requests never block a firing. The lane flop is loaded from the FIFO head in the cycle
in which the credit counter is above 0.

The lane port flops (``laneN_valid``, ``laneN_ctrl``, ``laneN_data``) and
the credit port flops sit at the north end of the strip.

Memory self-test (stepping C0)
------------------------------

Stepping C0 adds ``cmpr_memtest`` (instance ``u_memtest``, in the strip),
which runs the March C- test of *Stepping C0: memory self-test* in
``specification.rst`` on port 0 of all eight line store macros at once. Its
outputs are registers. ``cmpr_regs`` decodes the start, ``cmpr_ingress``
refuses start beats while the test runs, and ``cmpr_linestore`` lends the
controller its request registers and region data registers. Each
``cmpr_sram`` compares its own read words and holds its fail flag.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``test_start``
     - 1
     - ``u_regs``, ``u_memtest``
     - a ``MEMORY_TEST`` write with the key while no test runs, in the
       cycle of the write; ``inject`` and ``inject_macro`` are bits [3] and
       [2:0] of the same write
   * - ``test_running``, ``test_done``, ``test_signature``
     - 1, 1, 4
     - ``u_memtest``, ``u_regs`` (``test_running`` also to ``u_ingress``)
     - results for S3; ``u_regs`` shows the signature only when done
   * - ``test_start_blocked``
     - 1
     - ``u_memtest``, ``u_regs``
     - no write may start a test; high from one cycle after the start to
       one cycle after ``test_running`` falls
   * - ``test_access``, ``test_write``, ``test_address``
     - 1, 1, 9
     - ``u_memtest``, ``u_linestore``
     - one access of all eight macros
   * - ``test_data_even``, ``test_data_odd``
     - 1 each
     - ``u_memtest``, ``u_linestore``
     - the even and odd bits of the 30-bit word, written or expected
   * - ``compare``, ``expect_even``, ``expect_odd``
     - 1 each
     - ``u_memtest``, every ``u_wrapper``
     - compare the captured word at the end of this cycle
   * - ``compare_invert``
     - 8
     - ``u_memtest``, ``u_wrapper`` k takes bit k
     - inverts the expected word of the first compare on the injected macro
   * - ``clear_flags``
     - 1
     - ``u_memtest``, every ``u_wrapper``
     - clears the fail flags, one cycle after the start
   * - ``test_clear_history``
     - 1
     - ``u_memtest``, ``u_linestore``
     - clears every valid depth and ``history_any`` as the test ends
   * - ``test_fail``
     - 8
     - ``u_linestore``, ``u_regs``
     - the wrappers' fail flags
   * - ``observe``
     - 1
     - ``u_memtest``, every ``u_wrapper``
     - the test bit, which opens the observation flops' clock gates

Sequencer
~~~~~~~~~

The start loads an idle count of 31 and sets ``running``, so the first access
leaves the controller 32 cycles later, after the line store has written the
partial words of a firing that the start write ended. The sequencer then
issues one access a cycle from four counters: the background (solid, then
checkerboard), the March element (0 to 5), the word step (0 to 511, inverted
into the address in the two descending elements), and the phase, which
selects the read or the write of a two-access element. The signature folds
each access in the cycle that issues it.

An access passes these stages, counted from the cycle in which it is on the
controller's output registers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - ``u_memtest.test_access`` and its fields
   * - 1
     - ``u_linestore.request_*`` and ``g_region[r].region_word``; the macros
       take the access at the end of this cycle
   * - 2
     - the wrapper's ``read_taken``; ``read_data`` is captured at the end
   * - 3
     - ``u_memtest.compare``, ``expect_even``, ``expect_odd`` and
       ``compare_invert``; the fail flag is updated at the end

The expected bits travel from cycle 0 to cycle 3 in the controller's own
delay registers (``check_*``), beside a token of the last access. One cycle
after the last compare, the token pulses ``test_clear_history``, and at the
end of that cycle ``running`` falls and ``done`` rises.

The start is blocked one cycle longer than ``running`` is high. A write on
the pins in the test's last cycle (P + 10,277) reaches the decode in the
cycle after ``running`` falls, and it must be ignored and counted as every
write to address 2 during a test is. A start beat in that cycle is taken,
because ``u_ingress`` refuses start beats on ``running`` alone.

A test access has priority over the function in the request registers. The
function never requests a macro while ``test_access`` is high, because
``u_ingress`` takes no firing while the test runs, and an assertion in
``cmpr_linestore`` checks it.

Observation flops
~~~~~~~~~~~~~~~~~

Each wrapper has six observation flops behind their own clock gate, whose
enable is ``observe`` and whose test enable is ``scan_en``. They observe
42 taps: ``select`` (the enable of the macro's clock gate), ``chip_select_n``,
``write_enable_n``, ``address`` and ``write_data``, in that order from tap 0.
Flop j takes the XOR of taps j, j + 6, ..., j + 36, so that ``select`` and
``chip_select_n``, which always differ in capture, never share a flop. The
flops drive nothing in the function and are read only through the scan
chains.

Each flop folds its taps in a chain of kept nets that starts from a signal of
its own macro. The four wrappers of a region take the same write data, and
without the chain, synthesis shares one XOR of the data bits between them,
so that no wrapper taps the data nets at its own macro. ``chip_select_n``
and ``write_enable_n`` are kept as well. In the synthesized netlist every
pin net of ``csb0``, ``web0``, ``addr0[8:0]`` and ``din0[29:0]`` feeds an
XOR or inverter of its own wrapper's chain directly. ``din0[31:30]`` stay
on tie cells and are not observed.

``u_memtest.observe`` is the test bit. It is cleared by reset and then holds
its value, since no packet writes it, so the observation flops never load in
the function. To observe the macros' input cones, you shift a 1 into it with
the scan load, and the flops then load in every capture.
