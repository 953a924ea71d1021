14 B0 change order on run 12
============================

``eco/cmpr_b0.tcl`` makes the B0 layout from A0's final database. It reads the
database with the B0 functional constraints (``constraints/b0/cmpr_func_b0.sdc``)
and A0's three SPEFs, and times A0 at the B0 budgets first. It then takes the
fillers out and moves the 38 lane and credit pins to the north edge over the
east strip, on met2 tracks at the size of the south pins (0.14 x 0.485 um).
The pins keep 10 um from the strip's ends and follow their port registers
from west to east. The nets of the moved pins lose their wires and are routed
again globally, and the change is judged there. Every lane output then gets a
``sky130_fd_sc_hd__buf_4`` beside its driver. The drivers are cells of the
flow's hold repair, mostly delay cells, whose delay a larger size would drop.
The slew, setup and hold repairs follow with every A0 cell and every other net
held, so that no A0 cell is resized or moved and no cell joins a clock net.
The new cells are legalized with every A0 cell locked, and their nets routed
incrementally. The router cures antennas on what it routes, and the script
repairs and routes again where any are left. It then lays fillers and writes
the views as the final stage does.

``make b0`` ran it on run 12's final stage (the A0 layout that the sign-off of
runs/12 passed) in 16 s with 4 threads.

.. code-block:: text

   eco: 38 pins placed on the north edge from x 1459.80 to 1626.22 um, east third from 1093.88 um
   eco: 36 lane outputs get a buffer: lane0_ctrl 1.963, lane0_valid 2.285, ...
   congestion: overflow on 0 gcell edges
   eco: round 1, 0 antenna violations after routing
   eco: 0 router markers, 0 antenna violations, 0 wiring faults

First pass: one lane output over the slew limit
-----------------------------------------------

The first version buffered only the lane outputs whose slew on the global
routes came within a tenth of the 1.5 ns limit (21 of 36 here). Its flow
extraction showed no pin over a limit, but the whole B0 sign-off failed on an
unbuffered one:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 259 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst lane1_data[9] 1.502 ns (at most 1.5), hold16380/X 1.502 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold16380/X 102.8 fF (at most 102.5)

Every lane output now gets its buffer, whatever its estimated slew, so no
delay cell drives the long route to the north edge. That costs 15 more cells
and moves the worst lane path from +2.854 ns to +3.165 ns.

Changed instances
-----------------

The base is every instance of A0's database but the fillers and taps: 34,494
standard cells, the antenna diodes among them, and 8 macros, 34,502 in all.
Fillers are left out because the fill step lays them anew, and taps because
they are fixed by the floorplan. Counting them would put about 100,000 more
instances under the 3% limit.

.. list-table::
   :header-rows: 1

   * - Count
     - ``make b0-checks``
     - Sign-off's frozen check
   * - Added
     - 40 (36 lane buffers, 4 diodes from the router)
     - 36 (diodes left out)
   * - Resized, moved, removed
     - 0, 0, 0
     - 0, 0, 0
   * - Share of 34,502
     - 0.116% (limit 3%, 1,035 instances)
     - 0.104% (goal ``changed_instances_pct``)

The clock network is unchanged: the 1,120 clock buffers and gates and 1,121
clock nets of A0 keep their cells, sizes, places and loads. The eight SRAMs
and the 50 other pins (west, south and the met5 supply pins) are as A0 has
them. The sign-off's frozen check passed logic, clock_tree, outline, ports and
placement with no change. ``make b0-clock-skew`` gave 3.356 ns of insertion
delay and 0.365 ns of skew at ss, the figures of A0. ``make b0-mutants`` saw
the change check fail on a resized clock buffer (``clkbuf_leaf_4_clk``) and on
a lane pin put in the middle of the north edge.

Timing
------

Worst slack of each port interface from the script's reports, with the B0
budgets throughout. A0 is timed on its own pins and parasitics, the moved and
repaired states on global routes, and B0 on its extraction at each corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - A0, ss setup
     - Moved, ss setup
     - Repaired, ss setup
     - B0, ss setup
     - A0, ff hold
     - B0, ff hold
   * - Sample bus
     - +2.196 ns
     - +2.168 ns
     - +2.168 ns
     - +2.196 ns
     - +0.285 ns
     - +0.285 ns
   * - Credits
     - +3.742 ns
     - +3.187 ns
     - +3.187 ns
     - +3.149 ns
     - +0.130 ns
     - +0.268 ns
   * - Lanes
     - +3.668 ns
     - +2.593 ns
     - +3.269 ns
     - +3.165 ns
     - +0.194 ns
     - +0.329 ns

The worst lane path is ``u_framer.lane_data[0][1]`` through its hold delay
cell and new buffer to ``lane0_data[1]``. The worst credit path is
``credit0`` through its port buffer to ``u_framer.credit_port[0]``. The sample
bus keeps its A0 pins and is timed at the B0 budget of 6.25 ns.

Sign-off
--------

``make b0-signoff-full B0_SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/cmpr_b0.toml --record`` on the B0 layout in 11 minutes with 8 cores,
and wrote the B0 rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 171 s
   PASS  electrical   19 of 19 items passed, 268 s
   PASS  slack        36 of 36 items passed, 269 s
   PASS  drc          3 of 3 items passed, 674 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (runs/12)
     - B0
   * - Setup WNS, func, ss
     - +1.839 ns
     - +1.839 ns (the same predictor path)
   * - Output setup, func, ss
     - +3.973 ns (``scan_out[2]``, 5 ns budget)
     - +3.443 ns (``lane0_data[1]``, 6.25 ns budget)
   * - Output hold, func, ss and ff
     - +0.964 ns, +0.271 ns
     - +1.346 ns, +0.402 ns
   * - Hold WNS, func, ff
     - +0.084 ns
     - +0.084 ns (the same scan path)
   * - Port register skew, ss
     - 0.180 ns
     - 0.177 ns
   * - Clock slew at tt
     - 144 ps
     - 144 ps (limit 150 ps)
   * - Worst slew at ss
     - 0.494 ns at an SRAM address pin (1.171 ns in run 11, before the
       macro input buffers)
     - 0.494 ns, the same pin
   * - Routing, antenna, DRC, LVS
     - clean
     - 0 violations, 0 nets, 0 markers (236 rules), clean
   * - Standard-cell area, power at tt
     - 539,636 um2, 108.9 mW
     - 539,921 um2, 109.1 mW
   * - Changed instances
     - none
     - 0.104% (goal at most 3%)

The B0 budgets are held by the B0 SDC alone. Entries under
``[[timing.port]]`` in a configuration that includes the locked limits bind
nothing, because the limits' entries for the same ports (5.0, 5.6 and 5.0 ns)
match first. On run 10's database, a scratch copy of the B0 SDC with the A0
figures in it passed the sdc check as the B0 SDC did:

.. code-block:: text

   signoff run build/cmpr_b0/scratch/cmpr_b0_a0_budgets.toml --only sdc --out build/signoff/b0-sdc-a0budgets
   PASS  sdc          20 of 20 items passed, 141 s
   unmatched pass 0 tighter limits bind nothing

``signoff/cmpr_b0.toml`` therefore carries no such entries.

Not checked
-----------

The global route's congestion table counts only the rerouted nets. DRC
density was not checked by the sign-off, and the SRAM paths rest on the
macro's typical view.
