17 Power recovery, release 1.1
==============================

Release 1.0's sign-off gave 108.9 mW on the workload at tt. Its power report
(``power/instances.tsv`` of run 12's layout, summed by cell) put 17.8 mW in
the eight macros' own Liberty power, which is internal power on ``clk0`` and
the same whether the macro is selected or not, while each macro is selected
on about one cycle in six. The 2,607 enable flops drew 11.6 mW (4.4 uW each)
and the 10,259 plain scan flops 12.7 mW, of which about 7,800 behind the 48
channel gates drew 0.3 uW each and the rest 3 to 9 uW. The clock buffers drew
7.9 mW. The largest always-clocked banks were the framer's FIFO (512 flops,
2.19 mW), the line store's assembly and hold registers (640, 2.85 mW), the
coder's group sums (324, 1.07 mW), copy and emit registers, and the SRAM
read capture (240, 0.84 mW).

Release 1.1 gates each macro's clock by its registered select and 3,228
registers in 135 new banks (doc/physical.rst, Clocking). The commits
82d99af and 6d3715f change the RTL for this reason. The locked testbench
passes unchanged.

Power by class
--------------

From the sign-off's figures at tt on the workload. The specification's
6 mW for each SRAM stands in the macro figure of both.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (run 12)
     - Release 1.1, A0
   * - SRAM Liberty power
     - 17.83 mW
     - 2.95 mW
   * - SRAM supply, 8 x 6 mW as specified
     - 48.00 mW
     - 48.00 mW
   * - sequential
     - 24.24 mW
     - 12.55 mW
   * - clock tree
     - 10.72 mW
     - 7.60 mW
   * - combinational
     - 8.13 mW
     - 7.90 mW
   * - total (``power_mw``)
     - 108.93 mW
     - 78.99 mW

Clock tree
----------

The first routed trial had gates on the macros' address registers as well.
Each of those 9-flop banks was spread over about 900 um, the builder put
three levels under each gate and balanced the tree to that branch, and the
insertion delay reached 3.842 ns. Without them it was 3.414 ns. The trials
that followed, each on the routed database (``make clock-skew``, ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, max
     - Skew
     - SRAM clk0
   * - 1.0 (run 12)
     - 3.356 ns
     - 0.365 ns
     - about 3.26 ns
   * - slew bound 0.15 ns at the register pins
     - 3.951 ns
     - 0.349 ns
     -
   * - slew bound 0.18 ns, output port buffers
     - 3.651 ns
     - 0.389 ns
     - 3.26 to 3.62 ns
   * - every SRAM gate one level up, no slew bound
     - 3.454 ns
     - 0.571 ns
     - 2.88 to 2.93 ns
   * - released: no slew bound, a gate moved up only where that brings clk0
       nearer the mean (none moved)
     - 3.484 ns
     - 0.504 ns
     - 3.10 to 3.29 ns

The slew bound had been tried because the first whole sign-off of 1.1 read
151.8 ps at 8 coder flops at tt (limit 150). The released tree has 124.8 ps
by the sign-off. Its insertion delay keeps 16 ps to the limit.

Outline and timing
------------------

The netlist covers 474,196 um2 of cells with scan flops, so the strip was
narrowed to 174.0 um for 45% (doc/physical.rst, Outline): die 1,628.4 by
2,197.8 um, 3,578,900 um2, below the specification's lower bound of
3,590,000 um2, which is listed open.

The whole A0 sign-off on commit 50f6210's layout (``make signoff-full
SIGNOFF_FLAGS=--record``) gave SIGNOFF OPEN, 28 checks passed and the die
area goal open:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        36 of 36 items passed, 204 s
   FAIL  goals        ... fail die_area_um2/min: 3.5788e+06 (at least 3.59e+06) [open: ...]
   SIGNOFF OPEN cmpr (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1, A0
   * - setup slack, ss
     - +1.839 ns
     - +1.872 ns (``u_predictor.a_sample1[0]`` to ``b_residual[1][28]``)
   * - hold slack, ff
     - +0.084 ns
     - +0.084 ns (``u_predictor.b_channel[2]`` to ``b_residual[1][33]``)
   * - shift setup, ss
     - +22.606 ns
     - +22.303 ns
   * - insertion delay, skew (``make clock-skew``)
     - 3.356 ns, 0.365 ns
     - 3.487 ns, 0.494 ns
   * - SRAM clk0 arrival, ss
     - about 3.26 ns
     - 3.106 to 3.293 ns
   * - clock slew at tt
     - 144 ps
     - 124.8 ps
   * - cells, area
     - 34,494, 539,636 um2
     - 35,150, 524,513 um2
   * - global route overflow
     - 6 gcell edges over the reserve
     - 1
   * - static IR drop
     - 0.041%
     - 0.032%

The first whole sign-offs of 1.1 failed three checks, each mended at its
cause in the flow: the clock slew at tt (151.8 ps), the port buffers (lane
outputs whose nets also fed the next chain flop's scan input), and the slew
on the inverted scan enable across the east macro column (1.568 ns, limit
1.5 ns), which the repairs skipped because case analysis holds it
constant. The commits 35a551a to 50f6210 give the trials.

SRAM paths at ss
----------------

``make sram-ss-estimate`` on the released layout: the design's ss/tt ratio is 1.974
(1.0: 1.99); with the macro derated by it the worst read path keeps
+3.383 ns (1.0: +3.490 ns) and the worst write +6.882 ns (1.0: +6.826 ns),
and +1.907 ns and +6.527 ns at the library's worst ratio of 5.43.

B0
--

``make b0`` ran ``eco/cmpr_b0.tcl`` on the final A0 database: 38 pins moved
to the north edge (x 1,459.80 to 1,613.80 um, east third from 1,085.60 um),
36 lane output buffers and 2 router diodes added, nothing resized, moved or
removed, 0.108% of 35,158 instances, and no clock buffer or gate changed
(``make b0-checks``, which also finds the B0 budgets in the B0 SDC at all 67
ports). At ss at the B0 budgets the sample bus keeps +0.920 ns, the credits
+2.402 ns and the lanes +3.606 ns (``make b0``). The whole B0 sign-off
(``make b0-signoff-full B0_SIGNOFF_FLAGS=--record``) gave SIGNOFF OPEN, 29
checks passed and the same die area goal open: setup +0.899 ns at ss,
hold +0.084 ns at ff, 79.2 mW, changed instances 0.102% by the sign-off's
formula.

Not checked
-----------

Power still rests on the SRAM's typical Liberty and the specification's
6 mW, and its activity comes from a run without cell delays. Scan capture
through the macros is not covered (doc/design_review.rst, C1).
