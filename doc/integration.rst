Integration notes
=================

These notes are for the top-level owner who places eight Iolaus-CMPR slices
in the probe ASIC. The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
come from the routed database; the README lists which of them exist yet.

Reset
-----

``rst_n`` of a slice must also reset the serializer's lane FIFOs and its
credit return for both lanes of that slice, in the same cycles. A slice that
is reset alone restores both credit counters to 8 while the serializer may
still hold words. It would then send up to eight more words into a full FIFO,
which would be lost, and the lane would stay over-committed. Hold ``rst_n``
low for at least 8 cycles of ``clk``. The slice ignores the sample bus and the
credits during reset and for the first 2 cycles after ``rst_n`` rises, and the
serializer must discard any word that it receives in the 2 cycles after
``rst_n`` first falls.

Serializer
----------

* Each lane needs a FIFO of at least 8 words and returns one credit pulse for
  every word that it takes out of that FIFO.
* The lanes are independent. A frame's words appear in the same order and
  number on both lanes, but not in the same cycles.
* A status frame travels on lane 0 only.
* The slice sends a word within 3 cycles of a credit that reaches a waiting
  lane, so the serializer's FIFO depth of 8 covers a credit loop of up to 8
  cycles at line rate.

Receiver
--------

The receiving system decodes a data frame with its own copy of the previous
firing. When a frame has a bad CRC or is lost, the receiver must write
``CLEAR_HISTORY`` (register 1, bit 0) before the next firing, so that the
slice codes that firing without the previous one. A frame that ends with the
abort word needs nothing: the slice has cleared its history already, and the
next frame's header shows ``history`` = 0.

Beamformer
----------

The beamformer sends the channels of a firing in order 0 to 15, one beat per
cycle at full rate, and waits at least 32·B + 64 cycles (384 at B = 10) between
the end of one firing and the start of the next. Register writes and status
requests go in that gap. A packet inside a firing ends the firing early.

Clock
-----

The clock enters on the south edge below the east strip. The insertion delay
at every register and SRAM clock pin is at most 3.5 ns, and the skew at most
0.6 ns, so the port budgets count from the mean arrival at the port
registers. Balance the beamformer's and serializer's port flops to that
arrival.

Power
-----

The block's supply pins are its met5 straps, which join the top's met5 straps
where they cross. The static drop is held within 2% per rail inside the block,
with 6 mW for each SRAM. The top's own drop adds to that, so the probe's
budget must allow for both.

Placement
---------

The sample bus pins lie on the west edge at the first horizontal channel, the
lanes and credits on the east edge at the north end (A0) or on the east third
of the north edge (B0), and the clock, reset and scan pins on the south edge
below the east strip. Signals use met1 to met4 only.
