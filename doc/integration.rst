Integration notes
=================

These notes are for the top-level owner who places eight Iolaus-CMPR slices
in the probe ASIC. The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
come from the routed database; the README lists which of them exist yet.

Revisions
---------

Release 1.3 adds stepping A1 and keeps A0 of 1.2 as it is. A1 changes the
function in metal alone on A0's base layers: status word S3 reports a credit
overflow flag per lane in bits [1:0], which are 0 in A0
(doc/specification.rst, Status frames, and doc/interface.rst, Requests that
meet). No other port behaviour, pin, budget or timing view changes. A1 keeps
every cell, filler and place of A0 and A0's masks of nwell to li1 and of via3
to met5, and it changes the six masks mcon, met1, via, met2, via2 and met3
(runs/23). B0's masks are not yet made, so B0 of release 1.3 is the change
order run on A1's database and carries A1's change, its pins and budgets
being those of 1.2's B0 (runs/24). Take A1's and B0's views from 1.3. A0's
views of 1.3 equal those of 1.2.

.. list-table::
   :header-rows: 1

   * - Revision
     - Starts from
     - S3[1:0]
     - Masks against A0
   * - A0
     - the RTL
     - 0
     - all
   * - A1
     - A0's final database
     - ``credit_overflow`` of lanes 1 and 0
     - mcon, met1, via, met2, via2, met3
   * - B0
     - A1's final database
     - as A1
     - A1's, and B0's own pin moves and buffers
   * - 100 MHz grade
     - A1's RTL, at 10 ns
     - as A1
     - all, a new set

Release 1.4 adds the 100 MHz grade, a part for 12.5 MS/s transducers. It
carries A1's function and is built again from the RTL on every mask, at
10 ns, in A0's slot and on B0's pins; its budgets and views are its own
(see 100 MHz grade below). A0, A1 and B0 of 1.4 equal those of 1.3, and B0
is now signed off against its own locked budgets.

Release 1.2 replaced release 1.1. Its A0 is the revision whose base layers
go to masks first, and its B0 is the change order run on that A0. 1.2 has the
function, ports, budgets and power of 1.1, and the released testbench passes
unchanged. It adds 45 groups of spare cells for later metal-only changes,
moves the clock pin to the east edge at the middle gap, and its die is
1,634.4 by 2,205.9 um (1.1: 1,628.4 by 2,197.8 um). Take every hand-off view
again from 1.2, because views of 1.1 do not fit its outline, clock pin or
clock tree. Release 1.1 stays buildable from commit 461bb56, where both of
its revisions are signed off.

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

The clock enters on the east edge at the middle gap, between the two halves
of the east strip (releases 1.0 and 1.1 had it on the south edge). The
insertion delay at every register and SRAM clock pin is at most 3.5 ns, and
the skew at most 0.6 ns, so the port budgets count from the mean arrival at
the port registers (2.88 ns at ss in 1.2). Balance the beamformer's and serializer's port flops to that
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
of the north edge (B0), the clock on the east edge at the middle gap, and
the reset and scan pins on the south edge below the east strip. Signals use
met1 to met4 only.

Spare cells and metal-only changes
----------------------------------

A0 of release 1.2 holds 749 spare cells in 45 groups, for changes made in
metal after its base layers are on masks. Each group has a tie cell
(``spare_NN_tie``), two each of ``nand2_2``, ``nor2_2``, ``inv_2`` and
``diode_2``, one each of ``mux2_2``, ``xor2_2``, ``a21oi_2``, ``o21ai_2``,
``buf_4`` and ``dlygate4sd3_1``, and the flops ``sdfxtp_1`` and
``sedfxtp_1``, named ``spare_NN_CELL_I`` (for example ``spare_07_xor2_2_0``).
The eight west-gap groups have no flops. Gate inputs and diodes are on the
group's net ``spare_NN_tie_lo``, the enable flop's enable on
``spare_NN_tie_hi``, and gate outputs are open. The spare flops are clocked
and on the scan chains, so they count in the block's clock tree and scan
views. Every spare is fixed. The centres of the groups on run 39's layout
are (groups 39 to 44 follow their units' registers, the others the
regions):

.. list-table::
   :header-rows: 1

   * - Groups
     - Region
     - Centres (x, y in um)
   * - ``spare_00`` to ``spare_04``
     - H1, west of the column gap
     - x 74.6 to 634.6 every 140.0, y 561.9
   * - ``spare_05`` to ``spare_09``
     - H1, east of the column gap
     - x 835.0 to 1,381.5 every 136.6, y 561.9
   * - ``spare_10`` to ``spare_14``
     - H2, west of the column gap
     - x 74.6 to 634.6 every 140.0, y 1,652.1
   * - ``spare_15`` to ``spare_19``
     - H2, east of the column gap
     - x 835.0 to 1,381.5 every 136.6, y 1,652.1
   * - ``spare_20`` to ``spare_26``
     - strip
     - x 1,539.8, y 108.8 to 1,349.1 every 206.7
   * - ``spare_27`` to ``spare_30``
     - strip, north end
     - x 1,539.8, y 1,546.0 to 2,107.0 every 187.0
   * - ``spare_31`` to ``spare_38``
     - west gap, no flops
     - x 13.1, y 154.5 to 2,052.5 every 271.1
   * - ``spare_39``, ``spare_40``
     - strip, at the packer's fill level
     - x 1,519.9, y 1,331.4 and 1,361.4
   * - ``spare_41``, ``spare_42``
     - strip, north end, at the lane credit counters
     - x 1,545.0, y 1,758.6 and 1,788.6
   * - ``spare_43``, ``spare_44``
     - strip, north end, in the framer
     - x 1,541.7, y 1,734.9 and 1,764.9

``doc/images/cmpr_a1_changes.png`` shows A1's change: its 38 changed nets in
yellow over A0's layout, which A1 keeps, and the 17 spares that it uses
ringed in cyan (``make a1-picture``).

A metal-only change is a list of edits run by ``make metal
METAL_EDITS=eco/NAME.tcl`` on A0's final database (``eco/metal.tcl``). The
stage rewires spares, routes only the new connections on met1 to met3 in a
session of its own, with the wire of every other net held, keeps the whole
A0 wire of a net that gains a pin, and mends an antenna with a spare diode
named in the edit list. Every cell, filler and place stays. ``make
metal-gds`` and ``make metal-signoff`` give its GDS and the sign-off's
checks of the change, with ``[frozen] keep = ["base_layers", ...]`` and
``layers = ["via3", "met4", "via4", "met5"]`` against A0
(``signoff/cmpr_metal.toml``). For a change of function, point
``files.synth`` at the netlist of the changed RTL, as A1 does
(``signoff/cmpr_a1.toml``). The stage was rehearsed with an edit of each
spare flop type (runs/23).

On run 39's layout A1 uses 17 spares: two ``nor2_2``, two ``nand2_2``, an
``o21ai_2``, the ``sedfxtp_1`` and the ``buf_4`` of ``spare_28`` (lane 0)
and of ``spare_29`` (lane 1), a ``nor2_2`` and a ``diode_2`` of
``spare_42``, and the ``buf_4`` of ``spare_25``. 732 spares are left.
``make a1-spare-report`` lists them and gives their reach again: every gate
type and delay cell lies within 276.3 um of every logic cell, every diode
within 194.4 um, and the flops within 248.9 um but for the west gap's macro
tie cells. A later change must start from A1's database and leave these 17
spares alone.

Hand-off views
--------------

``make handoff`` writes the views that you take into the probe's top level to
``build/cmpr/handoff/``. It builds them from the final database in
``build/cmpr/final/`` as it stands and never rebuilds that database, so run
``make final`` and ``make gds`` first. A view is redone only when its inputs
change. ``manifest.txt`` lists every view with its SHA-256, the commit that it
was built from, whether the working tree differed from that commit, and the
SHA-256 of the final database. The ``run/`` folder beside the views holds logs
and run-time copies and is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``cmpr.lef``
     - abstract of the block, with the 86 signal pins on met2 and met3 (and
       their own routes near the edge on met1 to met4), VDD and VSS as the
       grid's met5 straps, and obstructions on met1 to met4
     - OpenROAD's ``write_abstract_lef`` on the final database, with the
       obstructions trimmed as described below
   * - ``cmpr_ss_100C_1v60.lib``, ``cmpr_tt_025C_1v80.lib``,
       ``cmpr_ff_n40C_1v95.lib``
     - timing model at one corner, with setup and hold at the inputs,
       clock-to-output arcs, clock tree delays, minimum period and pulse
       width, pin loads and limits
     - ``write_timing_model``, in a session of its own for each corner with
       only that corner's libraries and SPEF loaded, from the func constraints
       with the ``set_driving_cell`` lines taken out
   * - ``cmpr.v``
     - routed netlist without fillers and taps
     - copied from the final stage
   * - ``cmpr_ss_100C_1v60.spef``, ``cmpr_tt_025C_1v80.spef``,
       ``cmpr_ff_n40C_1v95.spef``
     - parasitics extracted with the maximum, nominal and minimum RC rules
     - copied from the final stage
   * - ``cmpr.sdc``
     - the func constraints as the block's own, in one file that sources
       nothing
     - ``write_sdc`` after ``constraints/cmpr_func.sdc`` is read on the final
       database with the ss_100C_1v60 SPEF
   * - ``cmpr.gds``
     - layout with the kit's cells and the line store macros merged, pin
       shapes also on the drawing datatype
     - copied from ``make gds``

The abstract has the die's size, 1,634.38 x 2,205.92 um. Its obstructions are
kept on met1 to met4 only. Those on the wells and li1 are left out, so you must
not route li1 over the block. The one over met5 is left out as well, so that
the top's met5 straps can cross the block and join its 160 strap shapes, which
are the VDD and VSS pins. The writer's obstructions cover whole areas, over
each pin's own wire too, and a top route that drops a via into a pin met them
on the layer below or above. Within a micron of each signal pin the abstract
therefore gives the metal exactly: the routes of the pin's own net are part of
its port, on every layer they use, and the routes of other nets stay
obstructions. Every cover beyond is cut back from the pins and from those port
shapes by the layer's minimum spacing (0.14 um on met2, 0.3 um on met3). The
routed block has no spacing fault, so no metal of another net lies within
those cuts. The pins carry antenna areas from the routed block.

``make handoff`` gave these figures from release 1.2's A0 models (run 20).
The clock-to-lane range covers the rise and fall arcs, early and late, of the
36 lane outputs at the tables' first entry (no clock slew, least load), and
the clock tree delay is the rising arrival at the registers for no clock
slew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock to lanes (ns)
     - Clock tree, min to max (ns)
     - Minimum period (ns)
   * - ss_100C_1v60
     - 3.368 to 3.856
     - 2.350 to 2.722
     - 11.160
   * - tt_025C_1v80
     - 1.836 to 2.054
     - 1.268 to 1.505
     - 5.810
   * - ff_n40C_1v95
     - 1.211 to 1.336
     - 0.823 to 1.003
     - 3.949

Checks
~~~~~~

``make handoff`` stops on any of these:

* The abstract is read back in a fresh session with the kit's technology and
  cell LEFs only. Its size must equal the die in ``cmpr.def``, it may hold
  obstructions on met1 to met4 only and none within a layer's spacing of a
  signal pin, and its supply pins must equal the met5 straps of the layout.
* A test top joins each of the 86 signal pins to a port of its own and is
  routed on met1 to met4, which must leave no router marker.
* The three models are read back, each at its own corner, and their ports
  must equal the abstract's signal pins. Every clock-to-lane arc, early and
  late, must be slower at ss than at tt and slower at tt than at ff. All 288
  comparisons passed.
* ``cmpr.sdc`` is read back on the final database and must give exactly the
  slack of the committed constraints at ss_100C_1v60 (setup WNS 1.6915 ns,
  hold WNS 0.4618 ns, and the worst setup and hold slack of each port
  interface).
* The manifest's sums are checked against the files.

``make handoff-mutants`` runs these checks on copies with one fault each (a
wrong size, the untrimmed abstract, the fast model in place of the slow one,
and a lane output budget 1 ns longer) and fails unless every check catches its
fault.

Limits of the views
~~~~~~~~~~~~~~~~~~~

* The line store macro has a typical Liberty view only, which stands in at
  every corner, so the ss and ff models rest on it wherever a macro is on a
  path. No port path enters or leaves a macro (``make handoff`` counts none at
  each corner), so the input checks and output arcs hold only the kit's cells
  at their own corner. The minimum period also covers the paths through the
  macros, and those are estimates at ss and ff.
* The clock-to-output arcs hold no derate for on-chip variation, while the
  input checks and the minimum period include the block's own derates from
  ``constraints/cmpr_electrical.sdc``. This was seen when the ss model was
  written once without the derates, outside ``make handoff``. Derate the
  block's instance at the top like any other cell with ``-cell_delay``, which
  leaves the checks alone.
* The models are written without driving cells, so the top's own drivers set
  the input slews. The models hold NLDM timing only, with no power or noise
  data.
* The models time functional mode only. ``scan_en`` is held at 0 and has no
  arcs, and scan shift (``constraints/cmpr_shift.sdc``) has no model.
* ``cmpr.sdc`` fixes the reference register that ``at_mean_arrival`` chose at
  ss_100C_1v60 on the final parasitics. The sign-off sources that procedure at
  each corner and can choose another register at tt and ff, so the block's
  own sign-off keeps ``constraints/cmpr_func.sdc``. The written file names
  that register's clock pin inside the block, and its ``set_driving_cell``
  lines name the slow library.

B0 stepping
-----------

In B0 the serializer sits beside the cable bond pads, so the lane and credit
pins move to the north edge and their budgets tighten. The logic, the clock
tree, the SRAMs, the clock pin and the west and south pins are those of A0,
and B0 uses no spare cell. From release 1.3, B0 runs on A1's database, so
that it carries A1's change too. ``make b0`` builds the B0 layout from A1's
final database (``build/cmpr_a1/final/``) in ``build/cmpr_b0/``, and ``make
b0-gds`` its GDS; ``make b0 ECO_FROM=build/cmpr/final`` runs it on A0 as
releases 1.0 to 1.2 did. ``make handoff-a1`` and ``make handoff-b0`` write
the same views as ``make handoff`` for A1 into ``build/cmpr_a1/handoff/`` and
for B0 into ``build/cmpr_b0/handoff/``, with the same checks, and
``cmpr.sdc`` of B0 carries the B0 budgets of
``constraints/b0/cmpr_func_b0.sdc``. ``make signoff`` makes all three sets.

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 pins
     - B0 pins
     - A0 budget
     - B0 budget
   * - ``smp_valid``, ``smp_data``
     - west, at the first horizontal channel, met3
     - as A0
     - input delay 5.0 ns
     - input delay 6.25 ns
   * - ``credit0``, ``credit1``
     - east, north end, met3
     - north edge over the east strip, met2
     - input delay 5.6 ns
     - input delay 6.8 ns
   * - ``lane0_*``, ``lane1_*``
     - east, north end, met3
     - north edge over the east strip, met2
     - output delay 5.0 ns
     - output delay 6.25 ns
   * - ``clk``
     - east, at the middle gap, met3
     - as A0
     -
     -
   * - ``rst_n``, ``scan_*``
     - south, below the east strip, met2
     - as A0
     - 5.0 ns in functional mode
     - as A0

The 38 moved pins are 0.14 by 0.485 um, like the south pins. They lie on met2
tracks over the east strip, at least 10 um inside its ends, in the west to
east order of their port registers, and about 4.4 um apart. Their centres
run from x 1,459.80 to 1,619.78 um on the 1,634.38 um north edge of
release 1.2, well inside its east third (from x 1,089.59 um). Take the exact places from the B0
abstract or DEF, because they follow A0's final outline.

The budgets count from the mean clock arrival at the port registers, as in
A0. What the top must supply at each interface in B0:

* Sample bus: every bit settled at the west pins within 6.25 ns of that
  arrival, and held until it (input delay -min 0).
* Credits: each pulse settled at its north pin within 6.8 ns of that arrival,
  and held until it.
* Lanes: a path of at most 6.25 ns, the serializer's setup included, from the
  north pins to the serializer's port flops, and a hold requirement at those
  flops of at most that arrival (output delay -min 0).
* Every input driven no weaker than ``sky130_fd_sc_hd__buf_2``, and at most
  10 fF on each output.

The block's share of the lane and credit paths shrinks by 1.25 ns and 1.2 ns,
which its slack covers (runs/14). The clock,
the insertion delay and the skew are those of A0, so the serializer's port
flops are balanced to the same arrival.

100 MHz grade
-------------

The grade is the slice run at 100 MHz, still eight cycles a sample and two
samples a cycle, so the lanes carry 32 bits a cycle and the serializer takes
3.2 Gb/s from each slice. It sits in the same slot of the chip's floorplan
as A0 and B0, with A0's die (1,634.38 x 2,205.92 um), A0's macro places and
B0's 86 pins, shape for shape (``flow/cmpr_100/pins.tcl``, checked against
B0's DEF by ``make grade-pins``). ``make handoff-100`` writes the same views
as ``make handoff`` into ``build/cmpr_100/handoff/``, from the grade's
constraints (``constraints/cmpr_100/cmpr_func.sdc``), with the same checks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Budget at 10 ns
     - Slack at ss (run 28, flow)
   * - ``smp_valid``, ``smp_data``
     - B0's: west, at the first horizontal channel
     - input delay 5.25 ns
     - +2.363 ns
   * - ``credit0``, ``credit1``
     - B0's: north edge over the east strip
     - input delay 5.68 ns
     - +2.070 ns
   * - ``lane0_*``, ``lane1_*``
     - B0's: north edge over the east strip
     - output delay 5.25 ns
     - +1.766 ns
   * - ``rst_n``, ``scan_*``
     - B0's: south, below the east strip
     - 5.0 ns in functional mode
     -

The budgets are A0's scaled by 10/12.5 plus B0's longer routes to the
serializer, which do not scale. They count from the mean clock arrival at
the port registers, and that arrival is within 0.3 ns of B0's at every
corner, so one top clock plan serves both parts:

.. list-table::
   :header-rows: 1

   * - Corner
     - B0 (ns)
     - 100 MHz grade (ns)
   * - ss_100C_1v60
     - 2.882
     - 3.127
   * - tt_025C_1v80
     - 1.603
     - 1.717
   * - ff_n40C_1v95
     - 1.061
     - 1.129

What the top must supply at 10 ns:

* Clock: 10 ns at the east pin, with the setup uncertainty of 375 ps and the
  hold uncertainty of 50 ps that the budgets assume.
* Sample bus: every bit settled at the west pins within 5.25 ns of the port
  registers' mean arrival, and held until it.
* Credits: each pulse settled at its north pin within 5.68 ns of that
  arrival, and held until it.
* Lanes: a path of at most 5.25 ns, the serializer's setup included, from the
  north pins to the serializer's port flops, and a hold requirement at those
  flops of at most that arrival.
* Every input driven no weaker than ``sky130_fd_sc_hd__buf_2``, and at most
  10 fF on each output.

The grade's models give 3.917 to 5.231 ns from the clock pin to the lanes at
ss, 2.097 to 2.733 ns at tt and 1.371 to 1.749 ns at ff (run 28). The SRAM
timing of the grade rests on the design's own ss/tt ratio; at the library's
worst ratio the macros' clock pulse width and period do not fit 10 ns, which
stays open (README).


384-sample derivative
---------------------

The derivative (``cmpr_384``) is a slice for a chip of its own, for probes
whose firings hold at most 384 samples a channel. It keeps A1's ports,
function and latencies, with ``LENGTH`` from 2 to 384 and 384 at reset
(doc/specification.rst, 384-sample derivative). Its die is 1,468.32 by
1,923.04 um (2,823,638 um2, 78.3% of A0's), with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Its pins are on A0's sides and
its budgets are A0's (``constraints/cmpr_384/cmpr_func.sdc``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Budget at 12.5 ns
     - Slack at ss (run 32, flow)
   * - ``smp_valid``, ``smp_data``
     - west edge, y 517.1 to 555.2 um, at H1
     - input delay 5.0 ns
     - +4.915 ns
   * - ``credit0``, ``credit1``
     - east edge, y 1,655.5 and 1,738.4 um
     - input delay 5.6 ns
     - +4.972 ns
   * - ``lane0_*``, ``lane1_*``
     - east edge, y 1,700.3 to 1,847.2 um, at the north end
     - output delay 5.0 ns
     - +5.281 ns
   * - ``rst_n``, ``scan_*``
     - south edge, x 1,047.2 to 1,463.0 um, below the strip
     - 5.0 ns in functional mode
     -
   * - ``clk``
     - east edge at the middle gap
     -
     -

The budgets count from the mean clock arrival at the port registers, 2.875
ns at ss in the sign-off of run 32 (A0: 2.877 ns). ``make handoff-384`` writes the
same views as ``make handoff`` into ``build/cmpr_384/handoff/``, from the
derivative's constraints and with the same checks. The supply pins are the
met5 straps, as in A0, and the static drop inside the slice is 0.031%.
The views are released with release 1.5 on commit 46c68e0, whose clean
``make signoff`` built and checked them (runs/33).

Stepping C0
-----------

C0 (``cmpr_c0``) is a full-layer stepping of A1's function for the slot of
A0 and B0: A0's die (1,634.38 by 2,205.92 um), B0's pins from
``flow/cmpr_100/pins.tcl`` and B0's budgets
(``constraints/cmpr_c0/cmpr_func.sdc``), so the top level takes it without a
change of its floorplan or constraints. With no test started and the test
bit at its reset value every port behaves as in A1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at 12.5 ns
     - Slack at ss (run 39, extracted, hand-off timing)
   * - ``smp_valid``, ``smp_data`` (west edge, at H1)
     - input delay 6.25 ns
     - +3.860 ns
   * - ``credit0``, ``credit1`` (east third of the north edge)
     - input delay 6.8 ns
     - +3.541 ns
   * - ``lane0_*``, ``lane1_*`` (east third of the north edge)
     - output delay 6.25 ns
     - +3.549 ns
   * - ``rst_n``, ``scan_*`` (south edge)
     - 5.0 ns in functional mode
     -

The budgets count from the mean clock arrival at the port registers. C0's
mean is 3.304, 1.824 and 1.203 ns at ss, tt and ff, against B0's 3.211,
1.765 and 1.153 ns: +0.093, +0.059 and +0.050 ns, inside the 0.3 ns that
the top level allows for a slice in B0's slot (run 39). Placed in that
slot, C0's lanes keep up to 0.093 ns less than their budget at ss, and its
sample bus and credits lose as much of their hold margin. Every level of
run 39 keeps the pins of its release: A0 and A1 those of release 1.2, B0,
the grade and C0 those of B0 of release 1.3, the derivative those of
release 1.5, so the top level's floorplan and wiring stand.

Memory self-test
~~~~~~~~~~~~~~~~

Production test starts the self-test with a register write and reads its
result in a status frame (doc/specification.rst, Stepping C0):

1. Write ``MEMORY_TEST`` (address 2) with 0xA5C0. For a check of the
   comparators, write 0xA5C8 + k instead, which makes the first compare of
   macro k fail.
2. Wait at least 10,277 cycles (128.5 us at 80 MHz). Start beats sent
   meanwhile are refused and counted.
3. Send a status request and read S3: ``done`` (bit 2) is 1, ``running``
   (bit 3) is 0, the fail flags (bits 11 to 4) are 0, or only bit 4 + k
   after an injection, and the signature (bits 15 to 12) is 1000. Any other
   signature means that the test did not run as specified.

A status frame during the test shows ``running`` and any flag already set,
so a failing part can be stopped early by a reset. The test leaves its
patterns in the macros and clears the valid depths, so the first firing
after it is coded without history (header ``history`` 0). The receiving
system needs no ``CLEAR_HISTORY`` after a test.

The test draws 87.84 mW at tt (with the specification's 6 mW for each
macro), against 81.41 mW on the workload, and the static drop inside the
slice is 0.052% then (``make c0-selftest-power``).

Scan and test generation
~~~~~~~~~~~~~~~~~~~~~~~~

C0's chains hold 13,077 flops, among them each wrapper's six observation
flops and the test bit ``u_memtest.observe``. In capture the macros stay
black boxes: with the test bit shifted in as 1, each observation flop loads
the XOR of seven of its macro's input pins (chip select, write enable,
address, data and the macro clock gate's enable), taken after the flow's
pin buffers, so the logic in front of the macros is observed without them.
Give test generation the test bit as a constant 1 in capture. In the
function the bit is 0 after reset and the observation flops never load.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-c0`` writes the views of ``make handoff`` into
``build/cmpr_c0/handoff/`` from C0's constraints, one corner per session,
with the same checks. The supply pins are the met5 straps, as in A0.
The views of release 1.6 on commit 4619802 were built and checked from run
37's layout by its clean ``make signoff`` (runs/38). ``make handoff-c0``
built and checked them from run 39's layout in the working build; they are
not released until a clean ``make signoff`` of main has run.
