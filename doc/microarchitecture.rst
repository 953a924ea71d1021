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
the lane side. Frame descriptors (header, trailer, CRC, the write pointer at
the frame's close, abort) wait in a queue of two per lane, so a FIFO word
needs no end flag. The lane flop is loaded from the FIFO head in the cycle
in which the credit counter is above 0.

The lane port flops (``laneN_valid``, ``laneN_ctrl``, ``laneN_data``) and
the credit port flops sit at the north end of the strip.
