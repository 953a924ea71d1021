28 The 100 MHz grade: routing and sign-off
==========================================

From the placement of run 27 the flow's clock tree, global route, detailed
route and final stages ran with their own settings, unchanged. No setting
of the grade's was changed for timing after placement, and the RTL has no
patch of the grade's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
     - Standard cells
     - Routing
   * - Placement, first global route
     - -0.388 ns
     - +0.149 ns
     - 512,847 um2
     - 0 overflow
   * - Clock tree and repair
     - +1.094 ns
     - +0.101 ns
     - 539,415 um2
     -
   * - Global route and repair
     - +1.044 ns
     - +0.088 ns
     - 548,763 um2
     - 12 gcell edges over the router's reserve
   * - Detailed route and repair
     - +1.018 ns
     - +0.079 ns
     - 549,138 um2
     - 0 markers

Slack is the flow's own, on estimated wires up to the global route and on
its extraction after. The tree stage's repair takes the placement's
estimate from -0.388 ns at the first global route to +1.094 ns with the
clock propagated, as A0's did at 12.5 ns (+0.602 to +2.224 ns). The global
route after the tree and repairs overflows 12 gcell edges by one track each
against the tenth of met1 and met2 that the router keeps back (A0: 3), 11 of
them on met2 along the strip's north end at y = 1,518 um, where the framer
meets the strip. The detailed route leaves no marker.

First final stage: 120 off-grid markers
---------------------------------------

The first full run stopped in the final stage's check on 120 router markers,
all ``Off Grid`` on met2 at the south and north pins. The pin plan then gave
each pin as a centre and a size to ``place_pin``, which put the shapes'
edges 3 nm off the die's edge. The plan now holds each pin's box as B0's DEF
has it, and the floorplan lays the boxes exactly; the route then left none.

First sign-off: power at the wrong period
-----------------------------------------

The first whole sign-off passed every check but power (and ir and goals,
which rest on it): the workload ran at the design description's 12.5 ns,
A1's, while ``func`` signs off at 10 ns. ``signoff/cmpr_100.toml`` now runs
the workload with ``+period_ns=10`` ahead of the description's period, and
the power check alone gave 89.735 mW. The whole sign-off was then run again
with ``--record`` on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/ss_100C_1v60: 1.0965 ns, u_predictor.b_residual[0][39] to u_predictor.c_pair_sum[42]
         hold/func/ff_n40C_1v95: 0.092896 ns, u_framer.in_beats[8] to u_framer.trailer_beats[8]
         min_period/func/ss_100C_1v60: 8.044 ns (at least 0), u_linestore.u_sram[0].u_wrapper.u_macro/clk0
   PASS  clocks       10 of 10 items passed
         port_skew/func/ss_100C_1v60/clk: 0.11449 ns (at most 0.5), mean 3.023
         slew/func/tt_025C_1v80: 128.27 ps (at most 150)
   PASS  power        3 of 3 items passed
   PASS  ir           drop/VSS 0.035278 % (at most 2)
   PASS  routing      0 violations, 0 of 37689 signal nets open, 0 shorts
   figures: synth_cells=31073 die_area_um2=3.6053e+06 cell_area_um2=5.4914e+05
            power_mw=89.735 period_ns=10 setup_slack_ns=1.0965 hold_slack_ns=0.092896
   SIGNOFF PASS cmpr_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

``make grade-checks`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at ss (``grade-clock-skew``)
     - 3.304 ns, 0.340 ns over 12,958 clock pins, PASS
   * - Port registers' mean arrival against B0's (``grade-arrival``)
     - ss 3.127 against 2.882 ns (+0.245), tt 1.717 against 1.603 ns
       (+0.114), ff 1.129 against 1.061 ns (+0.068), window 0.3 ns, PASS
   * - Scan shift through the 8 chains of the final netlist
     - 12,950 flops, PASS
   * - Four-state reset run of A1's RTL
     - PASS
   * - Floorplan of the placed layout
     - 45.4% at the start (measured), regions as in run 27, pins 29 west,
       38 north in the east third, 18 south and the clock east, chains and
       scan enable, 0 failed
   * - Spares
     - 45 groups, 749 spares, PASS; reach of gates and delay cells within
       A0's, diodes 194.1 um, flops 253.4 um (603.8 um to the west gap's
       tie cells)
   * - SRAM estimate at the design's ss/tt ratio (1.95)
     - read +2.472 ns, write +3.206 ns; clk0 high time 4.707 ns and low
       time 5.049 ns at the worst pins, +2.800 and +3.142 ns over the
       derated pulse width, period +6.186 ns, PASS
   * - The same at the library's worst ratio (5.43), reported only
     - read +1.061 ns, write +2.847 ns; clk0 high time -0.604 ns, low time
       -0.261 ns, period -0.621 ns (open)
   * - Pin plan against B0's final DEF (``grade-pins``)
     - 86 pins as B0 has them, PASS
   * - Worst path of each class, hold cells on the one-cycle loops
     - 0 hold cells on the fill level's 29 paths and the credit counters'
       48, PASS
   * - Hand-off views (``make handoff-100``)
     - abstract, three models, netlist, SPEF, SDC and GDS, all checks
       passed; clock to lanes 3.917 to 5.231 ns at ss

``make grade-mutants`` shows the path check failing on the sample bus,
which carries two hold cells, the SRAM estimate failing at a 4 ns clock on
the pulse width, and the arrival check failing on a reference 0.5 ns away
either side.

Against A1 and B0 of 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (run 23)
     - B0 on A1 (run 24)
     - 100 MHz grade
   * - Period
     - 12.5 ns
     - 12.5 ns
     - 10.0 ns
   * - Setup at ss, hold at ff (sign-off)
     - +1.628 ns, +0.089 ns
     - +0.878 ns, +0.089 ns
     - +1.097 ns, +0.093 ns
   * - Sample bus, pin to register (flow's extraction)
     - +2.000 ns at 5.0 ns
     - +0.750 ns at 6.25 ns
     - +2.363 ns at 5.25 ns
   * - Credits in
     - +4.298 ns at 5.6 ns
     - +2.456 ns at 6.8 ns
     - +2.070 ns at 5.68 ns
   * - Lanes out
     - +5.574 ns at 5.0 ns
     - +3.834 ns at 6.25 ns
     - +1.766 ns at 5.25 ns
   * - Packer fill level
     - +4.799 ns
     - +4.799 ns
     - +2.163 ns
   * - Credit counter
     - +5.663 ns
     - +5.657 ns
     - +1.723 ns
   * - Coder, request to copy
     - +1.342 ns
     - +1.342 ns
     - +1.148 ns
   * - SRAM read capture (flow, macro x1.10)
     - +3.441 ns
     - +3.441 ns
     - +2.817 ns
   * - Clock gate enables
     - +2.859 ns
     - +2.859 ns
     - +2.042 ns
   * - Power on the workload at tt
     - 79.67 mW
     - 79.84 mW
     - 89.74 mW
   * - Standard-cell area (sign-off)
     - 530,090 um2
     - 530,380 um2
     - 549,138 um2
   * - Insertion, skew at ss
     - 3.079 ns, 0.390 ns
     - 3.079 ns, 0.390 ns
     - 3.304 ns, 0.340 ns
   * - Port registers' mean arrival at ss
     - 2.880 ns
     - 2.882 ns
     - 3.127 ns
   * - Hold repair cells
     - 255 (A0's)
     - 255 and B0's
     - 350

Power by class at tt: SRAM (Liberty and the specified 48 mW) 51.65 mW,
registers 16.12 mW, clock tree 11.41 mW and logic 10.56 mW, against
50.95, 12.79, 8.00 and 7.91 mW in A0 at 12.5 ns.

Not checked here: the SRAM paths and clock limits rest on the macro's
typical view, so they are estimates at ss and ff; the figures at the
library's worst ss/tt ratio miss on the clock's high and low time and
period by up to 0.621 ns and stay open.
