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
faces their west-edge pins. The plan's first cut (190 um channels and a
150 um strip, about 1,591 by 2,076 um) was sized for about 0.40 mm2 of cells.
With ``RICE_BLOCK`` = 10 the synthesized cells, scan flops included, cover
0.487 mm2, and the two coders, which sit in the channels, grew by a fifth. The
channel length is fixed by the macros, so the channels were made taller to
hold each region at 50% or less, and the outline was derived again
(run 06 in ``runs/``).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - die
     - 1,646.8 x 2,219.5 um
     - core plus a 4.6 um margin on the west and south and 5.5 um on the
       east and north
   * - channels H1, H2
     - 252.8 um high
     - H1 at about 48% needs 251 um of 1,322 um rows, rounded to the routing
       grid at the macro edges
   * - column gap, west gap
     - 62.1 um, 16.9 um
     - the macros' side edges on the 6.9 um routing grid
   * - strip
     - 192.4 um wide
     - 44% density at the start, and an outline ratio of at most 1.35
   * - aspect
     - 1.348
     - height over width, as OpenROAD states the aspect ratio
   * - rows open to placement
     - 1,124,780 um2
     - core less macros, column gap and blocked gaps
   * - standard-cell area with scan flops
     - 486,991 um2
     - synthesis at ``RICE_BLOCK`` = 10
   * - starting utilization
     - 43.3%
     - the specification's formula; the sign-off figure reads 77.5%

The requirements ask for about 1.3:1 at 45%. A 178 um strip gives 44.5% at
1.360:1, and the 192 um strip 43.3% at 1.348:1; the second was taken because
it keeps the outline nearer 1.3:1 and gives the strip more room for the B0
change. Both miss one of the two figures by a little, because the coders'
area grew faster than the macros' rows.

The wide orientation would need three macros side by side in about 2,060 um,
which leaves no channels. At 1,322 um a channel's coder fills the whole channel rather than its east
half. The placement regions are released after global placement, because
the placer bars unassigned cells such as buffers from rows inside a region.

The macros stay in R0, MX, MY or R180, because their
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
     - Density at the start (run 06)
   * - H1
     - SRAM wrappers 0 to 3, read group 0, the lane 0 coder, the sample bus
       port flops at the west end
     - 47.9% (51.2% placed)
   * - H2
     - SRAM wrappers 4 to 7, read group 1, the lane 1 coder
     - 46.5% (49.5% placed)
   * - strip
     - ingress decode, registers, line store control, predictor, packer
     - 44.1% (47.6% placed)
   * - strip, north end
     - framer, lane and credit port flops
     - 34.9% (37.5% placed), below 40% so that the B0 change has room for
       its buffers
   * - column gap, south, middle and north gaps
     - no cells; side pins, clock branches to the SRAMs and tie-off routes
     - blocked

Clocking
--------

There is one clock, ``clk``, at 12.5 ns in functional mode and 50 ns in scan
shift. It enters on the south edge below the strip, so the trunk reaches the
middle of the strip within about 1 mm. The SRAM clock pins form two clusters of
four, one where each horizontal channel meets the column gap.

Channel state sits behind 48 clock gates: 16 in the strip for the predictor
and 16 in each channel for one lane's block buffers. A gate drives flops of
one region only, so no gated branch spans the macro array. The RTL
instantiates ``sky130_fd_sc_hd__sdlclkp_1``, and the tree stage sets every
gate to ``sky130_fd_sc_hd__sdlclkp_4`` and keeps it from resizing. Each coder
gate drives about 200 registers across the whole width of its channel, since
the block copy gathers one bit of all 16 channels, so its branch is three or
four levels deep. The tree is balanced to its slowest gated branch, and a weak
gate at the root of such a branch delays every register (runs/10).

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
