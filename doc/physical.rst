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
0.487 mm2, and the two coders, which sit in the channels, grew by a fifth.
The channel length is fixed by the macros, so the channels were made taller
to hold each region at 50% or less (run 06 in ``runs/``). That outline
(1,646.8 by 2,219.5 um) started at 43.3%, and the outline was derived again
for 45% (run 12).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - die
     - 1,640.8 x 2,197.8 um, 3,606,250 um2
     - core plus a 4.6 um margin on the west and east and 5.44 um on the
       south and north
   * - channel H1
     - 245.9 um high
     - the lane 0 coder and the sample bus registers at 49.5% of its rows
   * - channel H2
     - 239.0 um high
     - the lane 1 coder at 49.3% of its rows
   * - column gap, west gap
     - 62.1 um, 16.9 um
     - the macros' side edges on the 6.9 um routing grid
   * - strip
     - 186.4 um wide
     - its units at 46.5% and the north end at 36.1%
   * - aspect
     - 1.339
     - height over width, as OpenROAD states the aspect ratio
   * - rows open to placement
     - 1,077,430 um2
     - core less macros, halos, column gap and blocked gaps
   * - standard-cell area with scan flops
     - 486,991 um2
     - synthesis at ``RICE_BLOCK`` = 10
   * - starting utilization
     - 45.2%
     - the specification's formula, within the bounds of 44.5% and 46%

The channel heights move in steps of 6.9 um, because the macros' top edges
stay 0.8 um above a multiple of the router's gcell. A step in one channel
changes the die by about 11,300 um2 and the open rows by about 10,900 um2,
and a step of 0.46 um in the strip width changes both by about 1,000 um2.
At 43.3% every region had room below 50% (H1 47.9%, H2 46.5%, strip 44.1%),
so the 42,600 um2 of rows that 45% removes came from all three. Each channel
gave the steps that keep it below 50%: one for H1 (49.5%), two for H2
(49.3%). H1 keeps the extra step because its rows also hold the sample bus
registers and because run 10's only overflowing gcell edges lay in it, at the
east column's south-edge pins. The strip gave the remaining 6 um, which
leaves it at 46.5% and its north end at 36.1%, below the 40% that the B0
buffers need. The worst setup paths run inside the predictor in the strip.
They had 2.18 ns to spare in run 10 and have 1.75 ns on the narrower strip
(run 12).

The outline cannot reach 1.3:1 at 45% with every region at 50% or less. For
1.3:1 at 3.61 mm2 the die would be about 1,666 by 2,166 um, which leaves
about 226 um for each channel, and the lane 0 coder would then start at
about 53% of H1. The lowest ratio that keeps both channels below 50% is
1.335, with the strip left at 192 um and the utilization at 44.6%, near the
lower bound. The outline taken, 1.339 at 45.2%, is inside the floorplan
check's range of 1.25 to 1.35.

The wide orientation would need three macros side by side in about 2,060 um,
which leaves no channels. At 1,322 um a channel's coder fills the whole
channel rather than its east half. The placement regions are released after
global placement, because the placer bars unassigned cells such as buffers
from rows inside a region.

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
     - Density at the start (run 12)
   * - H1
     - SRAM wrappers 0 to 3, read group 0, the lane 0 coder, the sample bus
       port flops at the west end
     - 49.5% (53.1% placed)
   * - H2
     - SRAM wrappers 4 to 7, read group 1, the lane 1 coder
     - 49.3% (52.3% placed)
   * - strip
     - ingress decode, registers, line store control, predictor, packer
     - 46.5% (50.2% placed)
   * - strip, north end
     - framer, lane and credit port flops
     - 36.1% (38.9% placed), below 40% so that the B0 change has room for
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
At the slow corner's own delays the read path keeps about 3.5 ns
(``make sram-ss-estimate``, runs/13).

Routing
-------

Signals use met1 to met4. The macros' LEF gives their input pins no
diffusion, and the run-time view gives each a gate area of 0.06 um2. The
antenna rules then count every met3 or met4 wire of a net into a macro input
against that gate alone, so about 14 um of met3 or 9 um of met4 breaks the
side-area rule. The global route stage therefore gives every macro input that
has a real driver a buffer of its own (``sky130_fd_sc_hd__buf_2``, kept from
the repairs), placed in the rows beside the pin, and keeps the short net from
that buffer below the pin's layer. The long routes end on the buffers' inputs,
which the drivers' diffusion protects. Inputs tied by ``conb_1`` cells are
left as they are.

The address, mask and first data pins of the east macros begin about 80 um
east of the column gap, where the shared nets of four macros meet the lane 0
coder. The global placements hold the cells to 35% over the first 140 um of
H1's east pin row, which keeps the global route to a few gcell edges over the
router's reserve (runs/12).

Power
-----

The grid has met1 rails, met4 straps over the standard-cell areas and met5
straps across the whole block, which also cross every macro's met4 ring. The
met5 straps are the block's supply pins. Signals use met1 to met4 only. The
static drop must stay within 2% of the supply per rail, with 6 mW for each
SRAM.
