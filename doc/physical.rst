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
With ``RICE_BLOCK`` = 10 the synthesized cells, scan flops included, covered
0.487 mm2, and the two coders, which sit in the channels, grew by a fifth.
The channel length is fixed by the macros, so the channels were made taller
to hold each region at 50% or less (run 06 in ``runs/``). Release 1.0's
outline was derived for 45% from that netlist (run 12). Release 1.1 gates
the macro clocks and about 2,400 enable flops, which become plain scan flops
about 10 um2 smaller, so its netlist covers 474,196 um2 and 1.0's outline
would start at 44.0%. The outline was derived again for 45% (run 17).
Release 1.2 adds 749 spare cells (6,988 um2) and derives the outline again
with them counted (run 20).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.1
     - Release 1.0
     - Derivation
   * - die
     - 1,634.4 x 2,205.9 um, 3,605,310 um2
     - 1,628.4 x 2,197.8 um, 3,578,900 um2
     - 1,640.8 x 2,197.8 um, 3,606,250 um2
     - core plus a 4.6 um margin on the west and east and 5.44 um on the
       south and north
   * - channel H1
     - 252.8 um high, 48.6%
     - 245.9 um high, 49.7%
     - 245.9 um high, 49.5%
     - the lane 0 coder and the sample bus registers
   * - channel H2
     - 239.0 um high, 49.5%
     - 239.0 um high, 48.9%
     - 239.0 um high, 49.3%
     - the lane 1 coder
   * - column gap, west gap
     - 62.1 um, 16.9 um
     - the same
     - the same
     - the macros' side edges on the 6.9 um routing grid
   * - strip
     - 180.0 um wide, 45.9%, north end 33.6%
     - 174.0 um wide, 47.1%, north end 33.8%
     - 186.4 um wide, 46.5%, north end 36.1%
     - its units, and the framer in the north end
   * - aspect
     - 1.350 (1.3497)
     - 1.350
     - 1.339
     - height over width, as OpenROAD states the aspect ratio
   * - rows open to placement
     - 1,076,097 um2
     - 1,050,269 um2
     - 1,077,430 um2
     - core less macros, halos, column gap and blocked gaps
   * - standard-cell area with scan flops
     - 474,196 um2 and 6,988 um2 of spares
     - 474,196 um2
     - 486,991 um2
     - synthesis at ``RICE_BLOCK`` = 10, and the spare groups
   * - starting utilization
     - 44.7%
     - 45.1%
     - 45.2%
     - the specification's formula, within the bounds of 44.5% and 46%

The channel heights move in steps of 6.9 um, because the macros' top edges
stay 0.8 um above a multiple of the router's gcell. A step in one channel
changes the die by about 11,300 um2 and the open rows by about 10,900 um2,
and each micrometre of strip width changes the open rows by about 2,170 um2.
In 1.1 the channels' contents hardly changed, so neither channel can give
up a step: one step less would put H1 at 51.1% and H2 at 50.4%. The strip lost most of the gated enable flops (the framer's FIFO,
the line store's assembly and hold registers), so the rows that 45% removes
came from the strip alone. 12.4 um less strip width removes 27,200 um2 of
rows and gives 45.1%. A narrower strip gives a height over width above 1.35,
outside the floorplan check's range of 1.25 to 1.35, so the outline taken
keeps 174.0 um. The strip then starts at 47.1% and its north end at 33.8%,
below the 40% that the B0 buffers need. The die comes
to 3,578,900 um2. The specification's die-area bounds were first derived
from release 1.0's netlist alone (3,590,000 um2 at the least) and then again
for both netlists: 1.1's at 46% to 1.0's at 44.5%, from 3,559,000 to
3,625,000 um2, with the area outside the rows that both outlines have
(about 2,528,600 um2). Release 1.1's die lies within them.

In 1.2 the spare groups add 1,664 um2 to H1, which would put it at 50.2%,
so H1 takes one step (252.8 um, 48.6% with its spares). H2 takes its ten
groups at 49.5% and keeps its height. The step makes the die 8.1 um taller,
and the height must stay within 1.35 times the width, so the strip is
widened from 174.0 um to 180.0 um. That is 1.3 um more than 45.0% would need,
so the outline starts at 44.7% with the spares counted, within the floorplan
check's bounds. The strip then starts at 45.9% and its north end at 33.6%.
The die of 3,605,310 um2 lies within the specification's 3,559,000 to
3,625,000 um2.

The outline cannot reach 1.3:1 at 45% with every region at 50% or less,
because the channels' heights are set by the coders and their length by the
macros, so only the strip sets the width. For 1.3:1 at 3.58 mm2 the die
would be about 1,659 by 2,157 um, which takes about 20 um from each channel,
and the lane 0 coder would then start at about 54% of H1.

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
     - Density at the start (run 17)
   * - H1
     - SRAM wrappers 0 to 3, read group 0, the lane 0 coder, the sample bus
       port flops at the west end
     - 49.7% (53.1% placed)
   * - H2
     - SRAM wrappers 4 to 7, read group 1, the lane 1 coder
     - 48.9% (52.2% placed)
   * - strip
     - ingress decode, registers, line store control, predictor, packer
     - 47.1% (51.0% placed)
   * - strip, north end
     - framer, lane and credit port flops
     - 33.8% (36.3% placed), below 40% so that the B0 change has room for
       its buffers
   * - column gap, south, middle and north gaps
     - no cells; side pins, clock branches to the SRAMs and tie-off routes
     - blocked

The regions are fences of the placement stage only. They are released
before the repairs, so that buffers go beside their loads, and the clock
tree stage then moves some cells across their edges. In A0 of 1.2 and 1.3 it
moved 8 of the 29 sample bus port registers out of the 30 um west end of H1
(72.4% left in it), and the floorplan check, which judged each unit's share
of its region on any layout, failed that item on A0's and A1's final
layouts. The check now judges the shares on a placed layout and only notes
them on a routed one.

The units are fenced by their cells' names. A gate that synthesis places
between a port and its register carries the unit's generic cell name and
falls to the catch-all pattern: A0's reset gate on ``smp_valid`` was fenced
into the strip, about 1,400 um from its register. The 100 MHz grade fences
every gate between a listed input and its first registers with those
registers (``region_input_cones``); A0, A1 and B0 keep their layouts.

The block's signal pins are laid from pin plans, so that a new netlist
keeps the chip's interface: A0's and A1's from ``flow/cmpr/pins.tcl`` (the
places of release 1.2), B0's moved pins, the grade's and C0's from
``flow/cmpr_100/pins.tcl`` (B0 of release 1.3), and the derivative's from
``flow/cmpr_384/pins.tcl`` (release 1.5). Each plan is written by
``scripts/pin_plan.py`` from that release's final DEF. The pin placer
orders pins by the netlist, and on the line-rate repair's netlist it moved
74 of A0's 86 pins along their edges.

Spare cells
-----------

From release 1.2, A0's base layers (diffusion, poly, local interconnect,
every cell and its place, the fillers too) go to masks first, and a later
change to the function or the timing is made in metal only, by wiring spare
cells that are already placed. The spares come in groups of 17 cells, each
with its own tie cell. The mix covers what a late change in the coder, the
packer's fill-level loop, the lane credit counters or the framer would
need.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``conb_1``
     - 1
     - ties the group's inputs (LO) and the enable flop's enable (HI)
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - small logic fixes
   * - ``mux2_2``, ``xor2_2``, ``a21oi_2``, ``o21ai_2``
     - 1 each
     - selects, counter and CRC bits, carries
   * - ``buf_4``
     - 1
     - a buffer on a long net
   * - ``dlygate4sd3_1``
     - 1
     - a hold fix in metal
   * - ``diode_2``
     - 2
     - an antenna fix in metal, since no new diode can be added
   * - ``sdfxtp_1``, ``sedfxtp_1``
     - 1 each
     - registers; the enable flop can join a gated bank without a mux

Gate inputs and diodes are tied to the group's LO net, gate outputs are left
open, and the gates, tie cells and tie nets are kept from the repairs. The
flops have only D tied (and the enable flop's enable). Their clock pins are
on the clock, so the tree builder balances them as sinks, and they are
stitched into the scan chains with the other flops, so full scan covers them
and a later change rewires only D and Q. A flop in the west gap would be the
clock's farthest sink and would serve only tie cells, so the west gap's
groups have no flops.

The placement stage creates the groups after the first global placement,
places each cell on the nearest free sites to its group's centre (clear of
taps, with a site kept free beside the tie cell), fixes them, and only then
stitches the chains and runs the timing-driven placement, the repairs and the
clock tree, which all work around them. The centres come from the regions'
boxes by query: five groups in each half of each channel, seven along the
strip, four along its north end and two beside each macro row in the west
gap, at even spacing on each box's long axis. Six more groups sit at the
centre of the packer's fill-level registers (two), the lane credit counters
(two) and the framer (two).

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Spare area
   * - H1
     - 10
     - 1,664 um2
   * - H2
     - 10
     - 1,664 um2
   * - strip
     - 9
     - 1,498 um2
   * - strip, north end
     - 8
     - 1,331 um2
   * - west gap
     - 8, without flops
     - 831 um2

``make spare-report`` counts the spares by type and region on the final
layout, checks every group's ties and connections, and gives the largest
distance from any cell to the nearest spare of each type.

Stepping A1 uses 17 spares and routes its new wires on met1 to met3 with
every other wire held, so its masks of the base layers and of via3 to met5
are A0's (runs/23). On the line-rate repair's A0 (run 39) the spares are
those of groups 25, 28, 29 and 42: each lane takes the group nearest its
credit counter (release 1.3 took group 41 for lane 0). A net that loses a
pin is routed again whole on met1 to met3, so A0 gives the two pins that A1
takes off their constant, the D pins of S3[1:0]'s snapshot flops, tie cells
of their own beside the flops (``own_tie_pins``); shared with 21 other
loads, their tie net had used met4. ``make a1-spare-report`` checks the used
spares and gives the reach of the 732 that are left.

Clocking
--------

There is one clock, ``clk``, at 12.5 ns in functional mode and 50 ns in scan
shift. From release 1.2 it enters on the east edge at the middle gap, beside
the middle of the strip, which leaves the farthest sinks (H2's west end)
about 2,290 um away by Manhattan distance, against about 3,220 um from the
south edge below the strip where releases 1.0 and 1.1 had it. The SRAM clock
pins form two clusters of four, one where each horizontal channel meets the
column gap.

The tree builder builds the whole tree from the pin. Its nets aim at a slew
of 0.3 ns at ss and the register pins at 0.22 ns at most. With the builder's
own aim of about 0.16 ns everywhere, the tree had 10 to 13 levels down to the
coder chain gates, the deepest gated branches, and the insertion delay was
3.51 ns even with the pin moved. The looser aim on the tree's own nets takes
out about two levels, and the bound at the registers keeps the clock-pin
slew at tt within the sign-off's 150 ps (127.8 ps in release 1.2). The
measured trials are in runs/20.

Every clock gate is the latch-based ``sky130_fd_sc_hd__sdlclkp``. Its latch
is transparent while the clock is low and takes the functional enable ORed
with the test enable, so both are sampled before the rising edge that they
let through and are timed alike (the sign-off's ``gating`` check). The test
enable of every gate is ``scan_en``, which opens every gate in scan shift.
The RTL instantiates ``sdlclkp_1`` through ``cmpr_clock_gate``, and the tree
stage sets every gate to ``sdlclkp_4`` and keeps it from resizing, because a
weak gate at the root of a wide branch delays every register (runs/10). A
gate drives registers of one region only, so no gated branch spans the macro
array.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Enable
     - Region
   * - 8 macro gates
     - the macro's ``clk0`` pin
     - the macro's registered select, the inverse of ``csb0``
     - H1 and H2, beside the pin
   * - 8 capture gates
     - read data capture, 30 each
     - a read at the macro's previous edge
     - H1 and H2
   * - 2 write data gates
     - write data of a column, 30 each
     - a write pending for the column
     - H1 and H2
   * - 1 write request gate
     - write macro, address and word (42)
     - a beat at phase 1 or 2, or a flush step
     - strip
   * - 32 assembly gates
     - low and high half of a channel's assembly register
     - the channel's beat at phase 0 or 1 (low), at phase 0 (high)
     - strip
   * - 16 hold gates
     - a channel's hold register (20)
     - the channel's read word arrives at phase 0 or 1
     - strip
   * - 1 depth gate
     - the 16 valid depths and ``history_any`` (145)
     - reset, clear, discard or the end of an accepted firing
     - strip
   * - 16 predictor gates (1.0)
     - a channel's prediction state
     - a residual of the channel
     - strip
   * - 32 coder chain gates (1.0)
     - a channel's residual chain (200)
     - a residual of the channel on the lane
     - H1 and H2
   * - 32 coder queue gates
     - a channel's fill, pending count and two queue entries (18)
     - reset, a write, a flush or a pop of the channel
     - H1 and H2
   * - 2 copy, 2 sum and 2 total gates
     - block copy (106), group sums and fit flags (171), totals and fit
       flags (72), each lane
     - a request, then the two cycles after it
     - H1 and H2
   * - 16 FIFO gates
     - a FIFO entry of both lanes (32)
     - a word admitted to the entry
     - north end
   * - 2 record gates
     - a frame record (71)
     - the record opened at an admission or closed
     - north end
   * - 1 snapshot, 1 status CRC and 1 trailer gate
     - status words (128), status CRC (32), beat count (13)
     - the snapshot step, the four CRC steps, the end event
     - north end

Each macro's gate is the last stage to its ``clk0`` and drives the pin
alone. The tree builder counts too little of the gate's delay into the pin,
so the tree stage moves a gate onto the net ahead of its leaf buffer where
that brings ``clk0`` nearer the registers' mean arrival, that is, where the
pin is later than the mean by more than half the leaf's delay. Moving every
gate up a level put the pins 0.5 ns before the registers, and moving none
left them up to 0.2 ns after, depending on the tree. In release 1.1 no gate
needed the move, and the macros' clock pins arrived at 3.10 to 3.29 ns at ss
on extracted wires (run 17). In release 1.2 the gates of macros 1, 2 and 3
moved up a level, and the clock pins arrive at 2.69 to 3.08 ns against a
mean of 2.86 ns (run 20).
Read data still lands after the falling edge of the pulse that performed the
read, and the capture flops take it on the next rising edge of their own
gated clock. Port 1 of each macro is unused, with ``clk1`` tied low and
``csb1`` high.

The macros are deselected in scan shift only. In scan capture a macro
performs whatever access the scanned-in select and write registers ask for,
as in 1.0, so the cones that end at the macro inputs are observed only
through the macro. Test generation must model the macro or leave those cones
out (doc/design_review.rst, C1).

Gates were also tried on the macros' nine address registers. Each bank is
spread along its macro's pins and the capture buffers, so the builder put
three levels under each gate, the whole tree was balanced to that branch, and
the insertion delay reached 3.842 ns. Those registers stay enable flops on
the free tree.

The insertion delay at every register and SRAM clock pin must be at most
3.5 ns and the skew at most 0.6 ns at the slow corner, measured by the
project's own script. Release 1.2 aimed at 3.30 ns and 0.50 ns, to leave room
for a metal-only change that adds load to the tree, and had 3.078 ns and
0.390 ns with the spare flops counted (runs/20). The line-rate repair's
layout (run 39) has 3.451 ns and 0.398 ns, which misses that aim and meets
the limit by 0.049 ns. With the builder's own cluster span its placement
gave 3.588 ns, so A0's tree lets a leaf gather registers over up to 400 um
(``clock_tree_options`` in ``flow/cmpr/config.tcl``), as C0's does. The
port budgets count from the mean arrival at the port registers.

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

On the workload at tt the slice draws 79.0 mW in release 1.1 (108.9 mW in
1.0). 48 mW of it is the specification's supply for the eight SRAMs, and the
macros' own Liberty power is 2.9 mW, since each macro is now clocked only on
the cycles in which it is selected (17.8 mW before). Registers draw 12.5 mW,
the clock tree 7.6 mW and the logic 7.9 mW (run 17).

100 MHz grade
-------------

The grade is built in A0's outline with A0's macro places, gaps, channels
and regions, so its starting utilization is measured rather than set. Its
netlist, synthesized at 10 ns, has 482,029 um2 of cells with scan flops
(A0: 474,196 um2), which with the spares gives 45.4% at the start. The
coders grew by about 3,000 um2 each, so the regions start at H1 49.5%, H2
50.7%, strip 46.7% and north end 33.3%. The grade holds its channels to 52%
rather than A0's 50%, and the north end to 40% as before; the first global
route after placement has no overflow, and the detailed route leaves no
marker (runs/27, runs/28). The pins are B0's, laid from the pin plan in
``flow/cmpr_100/pins.tcl``, so the lane and credit port registers sit in the
strip's north end below their pins, from y = 1,471 um up.

The clock tree is built with A0's settings. At ss it gives 3.304 ns of
insertion delay and 0.340 ns of skew over 12,958 clock pins, and the port
registers' mean arrival is 3.127 ns, 0.245 ns after B0's. The clock's high
time at the SRAM pins is 4.707 ns at worst and its low time 5.049 ns, since
the tree and the macro gates take about 0.3 ns off the high half.

At 10 ns a stage has about 8.4 ns for logic at ss after the setup
uncertainty and a scan flop's clock-to-output and setup, and about 8.0 ns
once the 5% derates are taken. The
worst paths at sign-off keep +1.097 ns, in the predictor's pair sums. The
two one-cycle loops keep +2.163 ns (the packer's fill level) and +1.723 ns
(the credit counters), and carry no hold repair cell. The SRAM read data
leaves about 5 ns minus the macro's clock-to-output to the capture flops,
and the read path keeps +2.472 ns with the macro derated by the design's
ss/tt ratio of 1.95 (``make grade-sram``).

The grade draws 89.74 mW on the workload at tt against A0's 79.65 mW: the
registers, the clock tree and the logic scale with the clock, while the
specified 48 mW of the SRAMs does not.


Stepping C0
-----------

C0 (level ``cmpr_c0``) is built in A0's die, with A0's macro places,
orientations, gaps, channels and regions, and B0's pins from the grade's pin
plan (``flow/cmpr_100/pins.tcl``). The floorplan check holds the die to
A0's 1,634,380 by 2,205,920 database units. Its starting utilization is
measured, and the region allocation below was derived before the first
placement.

Region allocation
~~~~~~~~~~~~~~~~~

The memory test adds logic in two places. The controller (``u_memtest``,
about 250 cells) sits in the strip beside the line store's address and
data registers that it drives. Each SRAM wrapper gains the compare of its
captured word (30 XOR gates, a reduction and the fail flag), six
observation flops with their clock gate and 42 XOR taps. From the kit's
cell areas (``xor2_1`` 8.76 um2, ``sdfxtp_1`` 26.28 um2, ``sdlclkp_1``
18.77 um2) that is about 900 to 1,000 um2 a wrapper and 3,500 to 4,000 um2
a channel. On A0's regions (H1 48.6% of 331,038 um2, H2 49.5% of 319,784
um2) H1 would start near 49.8% and H2 near 50.7%, over the 50% limit.

The allocation therefore moves lane 1's residual chain of channel 15 (200
scan flops and its clock gate, about 5,270 um2) out of H2. It goes to the
strip's north end, which meets H2's east end, so that its 200 outputs enter
H2 directly. Placed in the strip below the north end, the chain's outputs
crossed the framer's corner into H2, and the first global route overflowed
1,551 gcell edges there. The north end then holds the framer and the chain,
within its 40% rule, which keeps room for B0's buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - A0 at the start (run 20)
     - C0 estimate
     - C0 at the first placement
   * - H1
     - 48.6%
     - 49.8%
     - 49.4%
   * - H2
     - 49.5%
     - 50.7%, 49.0% with the chain moved
     - 49.2%
   * - strip
     - 45.9%
     - 47.0% with the controller
     - 47.2%
   * - north end
     - 33.6%
     - 37.5% with the chain
     - 37.7%
   * - whole, with 749 spares
     - 44.7%
     - about 45.7%
     - 45.6%

The test logic synthesized to about 10,400 um2 with scan flops: the
controller 2,882 um2 in 243 cells, 882 um2 (94 cells) in each wrapper, 394
um2 in the line store's request and region multiplexers and 86 um2 in the
registers.

C0 is synthesized at A0's port budgets, and laid out and signed off at
B0's. With B0's budgets the synthesis grew the two coders by about 5,400
um2 and the predictor by 400 um2 with their RTL unchanged, and the slice
started at 46.4% (H1 50.4%, H2 50.3%), over the 46% bound. Every port is
registered at its pin, so B0's budgets change only the paths of the port
registers, which the placement's repairs and the sign-off time at B0's
figures.

Observation taps
~~~~~~~~~~~~~~~~

The flow puts a buffer beside every driven macro input pin at the global
route. For C0 the floorplan records on each macro the XOR taps of each of
its pins (328 in all), the placement holds the pins' nets and the taps
from its repairs, and the global route stage moves each tap onto its new
buffer's output and a few rows further from the macro than the buffer.
The net from the buffer is then kept from later repairs, so that no hold
cell stands between a tap and its pin. The observation check
(``make c0-observe``) lists every net that reaches a macro input through
combinational logic and no flop's D input but through a macro: none on
C0's final netlist, and the 328 select, write enable, address and data
pins of A0's (``make c0-observe-a0``).

Each observation flop takes pins that lie together: the side pins (chip
select, write enable, address bits 2 to 8) in two chains and the data pins
in order in four, each chain started by a signal of its own macro. With
taps six pins apart in a flop the chains ran the whole pin row six times
over, and the first global route after the tree failed on H2's congestion
next to the pins.

Clock and timing
~~~~~~~~~~~~~~~~

The tree is built with A0's settings, and the macros' clock gates stay the
last stage of each macro branch. The self-test opens every macro's gate in
every cycle of the test, which the tree already balances for. Before the
tree is built, each clock gate of registers moves to the centre of the
clock pins that it drives (``clock_gates_at_loads``, C0 only), and the
detailed placer legalizes it; the eight macro gates keep their places
beside their macros.

The move answers the cause found on run 35's layout, which had the
placer's gate places: its insertion delay reached 4.027 ns at ss and its
port registers' mean arrival 3.618 ns, 0.736 ns after B0's. Lane 1's queue
and its 35 clock gates lay at H2's west end, 1,400 um from the clock pin
(A0: at H2's east end by the strip), lane 1's channel gates at x 63 to
184 um while their registers' mean x is 890 um; each gate's branch ran
back across the channel, the tree reached the gates only after crossing
H2, its first level sat 380 um north of the pin, and everything else was
padded to that branch. With the gates at their registers' centres the
tree stage's mean arrival falls from 3.272 to 2.685 ns and the tree's wire
from 363,198 to 326,003 um. On the routed layout of run 37 the insertion
delay was 3.265 ns at ss and the port registers' mean arrival +0.224 ns
from B0's.

The line-rate repair's netlist (run 39) placed differently, and with the
gates at their registers the builder's own cluster span gave 1,203 leaves
of a few registers each (run 37: 908), 13 levels, 3.935 ns and +0.352 ns
at ss. A leaf now gathers registers over up to 400 um
(``clock_tree_options``): 984 leaves, and on the routed layout 3.482 ns,
0.360 ns of skew and a mean arrival of 3.304, 1.824 and 1.203 ns at ss, tt
and ff, +0.093, +0.059 and +0.050 ns from B0's. Spans of 200 and 800 um
gave 3.527 and 3.900 ns, so the result is not monotone in the span, and
the margin of 0.018 ns on the insertion delay rests on this placement. A
change of C0's placement or tree settings must be followed
through the routed clock checks. A region allocation that keeps lane 1's
coder at H2's east end, the lead of run 35, brought the tree stage to
2.58 to 2.98 ns, but its first global route failed in every trial: the
border between the channels and the coder then carries channel 15's 200
residual nets from the strip's north end to the copy selection, with the
copy register's and the line store's, over 1,032 to 1,114 nets against
1,168 to 1,322 tracks (runs/37). The earlier trials on the tree are in
runs/35, "Further trials on the tree stage".

Timing keeps A0's budget at 12.5 ns, with B0's port budgets. The new paths
are short: the controller's registers drive the line store's request and
region registers in one cycle (+2.678 ns at ss), and each wrapper compares
its captured word with the controller's expected bits into its fail flag
one cycle after the capture (+1.875 ns). Nothing is added between a
macro's dout0 and its capture flops, so the half-cycle read path gains only
their load (+3.235 ns in the flow's timing, +2.858 ns with the macro
derated by the design's ss/tt ratio of 1.98). The observation flops are
timed in the function like every flop; the worst setup path of the sign-off
(+1.585 ns) ends at one of them.

384-sample derivative
---------------------

The derivative (level ``cmpr_384``) places eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of 479.78 by 397.5 um in two
columns of four, with A0's orientations, gaps and margins. Its outline is
its own. The macro's clk0 sits on its south edge 29.4 um from its west
corner, so with the west column mirrored every macro's clock pin lies at the
column gap, beside its channel.

Region allocation
~~~~~~~~~~~~~~~~~

The 1 KB macros leave channels about 1,000 um long, so a channel can no
longer hold a whole coder. With both coders in the strip, the strip would
start near 59%. Each coder therefore keeps seven of its sixteen residual
chains (channels 0 to 6, each about 5,300 um2 with its own clock gate) in
its lane's channel, with the local block selection (``u_local``, about
4,000 um2), and the strip holds the rest. Only the selected 200-bit block
leaves the channel. Synthesis takes about a hundred of the framer's gates
to the top, with no unit in their names, so the floorplan fences each such
gate with the one region that its cells connect to.

The derivative's netlist covers 473,891 um2 with scan flops (A0: 474,196
um2), 29,780 cells after synthesis, and the spares add
868 cells of 8,153 um2 (run 32; run 31 had 749 of 6,988 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
     - Derivation
   * - die
     - 1,468.3 x 1,923.0 um, 2,823,638 um2 (A0: 3,605,310 um2)
     - core plus A0's margins of 4.6 um and 5.44 um
   * - channels H1 and H2
     - 140.7 um high each, 42.2% and 39.5%
     - four macros' wrappers, the write data and read group, seven chains of
       the lane's coder and the local selection
   * - strip
     - 417.0 um wide, 48.8%
     - the rest of both coders, the predictor, line store control, packer
       and registers
   * - north end
     - 265 um of the strip, 40.9%
     - the framer
   * - column gap, west gap
     - 65.3 um, 16.9 um
     - the macros' side edges on the 6.9 um routing grid
   * - rows open to placement
     - 1,079,993 um2
     - core less macros, halos, column gap and blocked gaps
   * - starting utilization
     - 44.6% with the spares (run 32)
     - the specification's formula, within 44.5% to 46%
   * - aspect
     - 1.310
     - height over width, within 1.25 to 1.35

The channel height is set by routing, not by density. At 126.9 um H2
started at 45.5%, but the first global route left 299 gcell edges over the
router's reserve there, most of them horizontal, because the seven chains'
1,400 outputs run along the channel to the local selection. At 133.8 um the
channels routed with 13 and then, after a placement change elsewhere, with
2,080 edges over. At 140.7 um each channel starts near 40% and the first
global route leaves 8 edges over. The strip was then narrowed from 427 um
to 417 um to bring the utilization back into its bounds, which puts it at
48.7% (48.8% with run 32's spares). The north end's 40% limit in A0 keeps room for the B0 change order;
the derivative has none, so its north end may start at 45% (runs/30).

The central spine between two macro columns was not tried, because the
first arrangement passed the floorplan check on density and routed with 8
gcell edges over at the first global route.

H1's cells east of the column gap are held at 40% over the whole of that
half, 479.8 um (``h1_pin_end_length`` and ``h1_pin_end_density`` in
``flow/cmpr_384/config.tcl``), where A0 thins only the first 140 um at the
east macros' pins. Left free on the line-rate repair's netlist they came to
48.2% in that half while H1 started at 41.8%, and the first global route
failed with 576 congested gcells there and at the strip's west edge below
H1. Held at 40% the half routes, with 379 gcell edges over the router's
reserve after the tree and no marker after detailed routing (run 39).

Clock and timing
~~~~~~~~~~~~~~~~

The tree is built with A0's settings. The macros' clock gates stay the
last stage of each macro branch. The critical class at the first global
route is the coder's request to copy path: the request register in the
strip drives the local selection in the channel, whose block word returns
to the window multiplexer in the strip, about 1 mm each way. Repair after
the tree and at global route brings the final layout to +0.531 ns at ss
in the flow's own timing (runs/30).

Spare groups stand on each region's long axis. The strip's spare box is
split into a west and an east half, each with a line of nine groups 183 um
apart; the north end has four, each channel half four and the west column
eight, 52 groups in all. With six a line (run 31) cells midway between two
groups lay up to 247 um from a spare of a type; with nine, every logic cell
lies within 201.6 um of each spare gate type, delay cell and diode (run
32). In run 32 the first global route of the placement stage read -4.070
ns on the coder's request to copy path, where one net of the local
selection detoured to 0.495 pF; the repairs after the tree took it to
+0.941 ns at the end of global route and +0.901 ns on the final layout,
and the sign-off gives +1.327 ns, with 116 gcell edges over the router's
reserve after the tree (run 31: 556).
