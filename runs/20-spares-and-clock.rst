20 Spare cells and clock entry, release 1.2
===========================================

Release 1.2 puts 45 spare groups into A0's base layers and moves the clock
pin from the south edge below the strip to the east edge at the middle gap,
with no RTL change (doc/physical.rst, Spare cells and Clocking). The trials
below ran the flow from the placement on; the synthesized netlist is
1.1's, byte for byte.

Spares and outline
------------------

``flow/spares.tcl`` places the groups after the first global placement and
fixes them before the chains are stitched. With the spares counted, H1 would
have started at 50.2%, so H1 took one 6.9 um step. The die then grew 8.1 um
taller, and the strip was widened to 180.0 um to keep the height within 1.35
times the width (``make fpcheck``):

.. code-block:: text

   spares: 45 groups, 675 gates and ties kept, 74 flops, 6988 um2; farthest cell 12.6 um from its centre
   fpcheck: pass  starting utilization 44.7% (474196 um2 of cells and 6988 um2 of 749 spares over 1076097 um2 of open rows)
   fpcheck: pass  outline 1634.4 x 2205.9 um, height over width 1.350
   fpcheck: pass  region h1 starts at 48.6% of 331038 um2 of rows, limit 50%
   fpcheck: pass  region h2 starts at 49.5% of 319784 um2 of rows, limit 50%
   fpcheck: pass  region strip starts at 45.9% of 258635 um2 of rows, limit 50%
   fpcheck: pass  region strip_north starts at 33.6% of 133850 um2 of rows, limit 40%
   fpcheck: pass  region west starts at 3.7% of 33520 um2 of rows, limit 50%
   fpcheck: pass  scan: 12948 of 12948 scan flops on 8 chains, lengths differ by 1

``make spare-report`` on the final layout found all 749 spares in their
45 groups, fixed where the placement put them, with 2,162 spare pins as
planned. The largest distance from a logic cell to the nearest spare of each
gate type, the delay cell and the diode is 188 to 199 um. For the flops it
is 225 um (a repair inverter in the west gap, whose groups have no flops),
and 604 um if the 36 tie cells of the macros' unused port in the west gap
are counted.

Clock entry
-----------

Moving the pin alone made the tree later, not earlier. The builder's
latency is set by the deepest gated branches (the coder chain gates, each
with 202 registers and about 1.3 to 1.5 ns below the gate), and with its
default slew aim of about 0.16 ns it built 10 to 13 levels down to them.
The trials, each routed and measured by ``make clock-skew`` at ss:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion
     - Skew
     - Mean arrival
   * - Release 1.1 (run 17), south pin, no spares
     - 3.487 ns
     - 0.494 ns
     - 3.164 ns
   * - East pin, no spares
     - 3.625 ns
     - 0.440 ns
     - 3.375 ns
   * - South pin, spares with flops in the west gap
     - 3.863 ns
     - 0.405 ns
     - 3.616 ns
   * - 1: east pin, spares with flops in the west gap
     - 4.063 ns
     - 0.442 ns
     - 3.779 ns
   * - 2: as 1, no flops in the west gap
     - 3.510 ns
     - 0.440 ns
     - 3.233 ns
   * - 3: as 2, tree nets aimed at 0.3 ns, register pins at 0.26 ns at most
     - 3.295 ns
     - 0.337 ns
     - 3.097 ns
   * - 3, taken: register pins at 0.22 ns at most
     - 3.078 ns
     - 0.390 ns
     - 2.862 ns

A larger skew bound (0.4 and 0.5 ns) and a longer distance between buffers
were tried on trial 1 and did not help. Attempt 3 with 0.26 ns at the
registers failed the sign-off's clock-pin slew at tt (162.5 ps on 34 pins,
limit 150 ps), and the bound of 0.22 ns gave 127.8 ps. A bound of 0.20 ns
gave 3.489 ns, so the builder's result is not monotonic in this bound.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Release 1.1
     - Release 1.2
   * - insertion, every register and SRAM clock pin
     - 3.487 ns
     - 3.078 ns (aim 3.30 ns, limit 3.5 ns)
   * - skew
     - 0.494 ns
     - 0.390 ns (aim 0.50 ns, limit 0.6 ns)
   * - SRAM ``clk0``
     - 3.106 to 3.293 ns
     - 2.688 to 3.078 ns
   * - port registers' mean arrival (68 registers)
     - 3.162 ns
     - 2.877 ns
   * - sign-off port skew, ss (84 port registers from the mean)
     - within 0.5 ns
     - 0.103 ns
   * - clock-pin slew at tt
     - 124.8 ps
     - 127.8 ps

The macro clock pins are now the extremes: ``u_sram[0]`` at 3.078 ns and
``u_sram[1]`` at 2.688 ns. B0 keeps the pin where A0 has it.

Sign-off
--------

The first whole sign-off of attempt 3 (0.26 ns at the registers) failed two
checks: the clock-pin slew at tt (above), and the slew at ss on a buffered
read data net along the middle and column gaps (1.565 ns at
``load_slew18537/A``, limit 1.5 ns), which the routed repair had judged
within its 10% margin. The routed repair now keeps 20% of each slew limit
in hand. The whole sign-off of the layout taken then passed and wrote the
record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   figures: ... die_area_um2=3.6053e+06 cell_area_um2=5.3009e+05 power_mw=79.646
            period_ns=12.5 setup_slack_ns=1.7611 hold_slack_ns=0.088926 ...
   SIGNOFF PASS cmpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Release 1.2
   * - setup at ss, functional
     - +1.872 ns
     - +1.761 ns, ``u_rice0.request_channel[3]`` to ``u_rice0.copy_data[50]``
   * - hold at ff
     - +0.084 ns
     - +0.089 ns, ``scan_in[0]`` to a predictor flop's scan input
   * - setup at ss, shift
     - +22.303 ns
     - +22.184 ns
   * - power on the workload at tt
     - 78.99 mW
     - 79.65 mW (clock 8.00, sequential 12.79, combinational 7.91, SRAM
       50.95 mW with the specified 48 mW)
   * - placed cells, cell area
     - 35,150, 524,513 um2
     - 35,438, 530,090 um2
   * - global route overflow
     - 1 gcell edge
     - 3 gcell edges over the router's reserve
   * - static IR drop
     - 0.032%
     - 0.032%
   * - SRAM paths, macro derated by the design's ss/tt ratio
       (``make sram-ss-estimate``)
     - read +3.383 ns, write +6.882 ns (ratio 1.97)
     - read +3.024 ns, write +7.615 ns (ratio 2.00); read +1.433 ns at the
       library's worst ratio of 5.43

B0 on this A0 (``make b0 b0-checks``): 38 instances added (36 buffers and
two router diodes), 0 resized, moved or removed, 0.107% of 35,446, the clock
network's 1,636 cells unchanged, and every port at its B0 budget, with the
sample bus at +0.780 ns at ss by the flow's timing. B0's whole sign-off
passed and wrote its record:

.. code-block:: text

   figures: ... cell_area_um2=5.3036e+05 power_mw=79.813 period_ns=12.5
            setup_slack_ns=0.87789 hold_slack_ns=0.08903 ... changed_instances_pct=0.10156
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: rebuilt, levels, faults, record
