Floorplan, clocking and power
=============================

The slice is implemented flat in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of 683.1 by 416.54 um. The
floorplan follows the data flow: samples enter on the west edge at the first
horizontal channel, the line store is spread over two columns of macros, the
predictor, packer and framer sit in a strip east of the macros, and the lanes
leave on the east edge at the north end.

Outline
-------

The two macro columns are stacked four high, with two horizontal channels (H1
and H2) that face the macros' south-edge pins and a blocked column gap that
faces their west-edge pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - height
     - about 2,076 um
     - 4 x 416.54 (macros) + 2 x 190 (H1, H2) + 3 x 10 (south, middle and
       north gaps)
   * - width
     - about 1,591 um
     - 15 (west gap) + 2 x 683.1 (macros) + 60 (column gap) + 150 (strip)
   * - aspect
     - about 1.30
     - height over width, as OpenROAD states the aspect ratio
   * - rows open to placement
     - about 0.88 mm2
     - H1 and H2 (about 1,441 x 190 um each), the strip (150 x 2,076 um) and
       the west gap's rows
   * - standard-cell area at 45%
     - about 0.40 mm2
     - 45% of the open rows, scan flops included

The wide orientation would need three macros side by side in about 2,060 um,
which leaves no channels. The macros stay in R0, MX, MY or R180, because their
power rings join the met5 straps only where the rings' vertical met4 segments
cross them. The west column is mirrored (MY) so that every macro's west-edge
pins (clock, chip select, write enable and the upper address bits) face the
column gap.

Starting utilization is the synthesized standard-cell area, scan flops
included, over the area of the rows open to placement. The floorplan check
computes it and also the sign-off figure, which counts cells, taps and macros
over the whole core and reads about 80%.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Starting density
   * - H1
     - SRAM wrappers 0 to 3, read group 0, lane 0 coder buffers in the east
       half, the sample bus port flops at the west end
     - 50% or less
   * - H2
     - SRAM wrappers 4 to 7, read group 1, lane 1 coder buffers in the east
       half
     - 50% or less
   * - strip
     - ingress decode, registers, line store control, predictor, packer
     - 50% or less
   * - strip, north end
     - framer, lane and credit port flops
     - below 40%, so that the B0 change has room for its buffers
   * - column gap, south, middle and north gaps
     - no cells; side pins, clock branches to the SRAMs and tie-off routes
     - blocked

Clocking
--------

There is one clock, ``clk``, at 12.5 ns in functional mode and 50 ns in scan
shift. It enters on the south edge below the strip, so the trunk reaches the
middle of the strip within about 1 mm. The SRAM clock pins form two clusters of
four, one where each horizontal channel meets the column gap.

Channel state sits behind 48 clock gates (``sky130_fd_sc_hd__sdlclkp_1``):
16 in the strip for the predictor and 16 in each channel for one lane's block
buffers. A gate drives flops of one region only, so no gated branch spans the
macro array.

The insertion delay at every register and SRAM clock pin must be at most
3.5 ns and the skew at most 0.6 ns at the slow corner, measured by the
project's own script. The port budgets count from the mean arrival at the
port registers.

Timing budget
-------------

At the slow corner (ss, 1.60 V, 100 C) a scan flop's clock-to-output is about
0.76 ns and its setup about 0.45 ns. With the 375 ps setup uncertainty that
leaves about 10.9 ns of the 12.5 ns period, and the 5% derates on cells and
nets bring the logic to about 10.2 ns a stage. The SRAMs have a typical view
only and are derated by 10%. Their read data lands about 6.8 ns after the
rising edge, which leaves about 5 ns to the capture flops beside their pins.

Power
-----

The grid has met1 rails, met4 straps over the standard-cell areas and met5
straps across the whole block, which also cross every macro's met4 ring. The
met5 straps are the block's supply pins. Signals use met1 to met4 only. The
static drop must stay within 2% of the supply per rail, with 6 mW for each
SRAM.
