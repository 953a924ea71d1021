07 Clock tree and routes
========================

The first run from run 06's placement through the clock tree, global and
detailed routing, fillers and the GDS (``make cts route final gds``). Setup
is repaired at ss_100C_1v60 and hold at ff_n40C_1v95, with tt_025C_1v80
loaded too. The constraints are read again once the tree is built, so that the
port budgets count from its mean arrival.

Global route
------------

The first global route after the tree overflowed. Every overflow lay in the
channels just east of the column gap, in H1 at x 750 to 950 um and y 400 to
680 um, and later also in H2 at the same x. The nets there are lane 0's block
buffers and the 16:1 channel select of the coder's block copy
(``u_rice0.g_channel[].residuals[]``, ``u_rice0.copy_data[]``), whose cells
stand at 60 to 85% density in 50 um bins:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:clknet_leaf_11_u_rice0__00007_ ... net:u_rice0.g_channel\[2\].residuals\[102\]
        comment: capacity:14 usage:22 congestion:8
        bbox = (890.1000, 669.3000) - (897.0000, 676.2000) on Layer -

The share of tracks kept back for the detailed router was cut where the
layer breakdown showed it was not needed, one layer at a time. met3 and met4
carry through routes and the block's pins only, so they keep no share, and
met1 and met2, where the pins are reached, keep a tenth:

.. list-table::
   :header-rows: 1

   * - Share kept, met1 / met2 / met3 / met4
     - Overflowing gcell edges
     - Worst layer
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 8,197
     - met1 (5,298)
   * - 0.2 on every layer
     - 2,095
     - met3 (1,482)
   * - 0.2 / 0.2 / 0 / 0
     - 325
     - met1 (260)
   * - 0.1 / 0.1 / 0 / 0
     - 71
     - met1 (49)
   * - none
     - 0
     -

Two changes to the tree then took out most of what was left. An anneal of
the legal placement before the tree (``improve_placement``) cut the wire
length by 3%, and the tree's non-default spacing was kept to its root's nets
instead of the upper half of its levels, since the channels have no tracks to
spare for it. At the 0.2 share on met1 and met2 the overflow fell from 325 to
57 gcell edges, and at the 0.1 share that was taken, to 8 edges of one track
each. Against the layers' full tracks the route has no overflow. The router
still puts 5.5% of the die above what detailed routing can fill, tightest at
(800, 1642) um in H2.

Clock tree
----------

After the anneal, the tree builder kept to one buffer family and the
insertion delay rose by a third. Naming the strong inverters and buffers
(inv, clkinv, buf and clkbuf, sizes 4, 8 and 16) brought it back:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Latency at ss, the builder's estimate
   * - placement as placed, cells of the builder's choice
     - 1,443
     - 15
     - 2.956 to 3.019 ns
   * - annealed placement, cells of the builder's choice
     - 1,689
     - 16
     - 4.161 to 4.266 ns
   * - annealed placement, strong cells named (taken)
     - 1,258
     - 12
     - 2.684 to 2.795 ns

The builder's estimate is short of the extracted figure. On the slow
corner's extracted wires the project's clock script gave:

.. code-block:: text

   clock: insertion max 3.442 ns at u_rice0.copy_data[84]$_DFFE_PP_/CLK
   clock: insertion min 3.078 ns at u_rice1.older_predictor[4][1]$_DFFE_PP_/CLK
   clock: skew 0.364 ns, mean arrival 3.258 ns over 12874 pins
   clock: port registers 68 (32 input, 36 output), mean arrival 3.214 ns
   clock: PASS

Each coder clock gate's 202 registers spread over the whole channel (x 100
to 1,340 um), because the channel select gathers one bit of all 16 channels,
so each gated branch is four levels deep under its gate. The gated branches
set the insertion delay and the free registers are padded to them. Estimates
from the slow extraction rules in place of the platform's wire values gave a
tree with less skew (0.216 ns) but 3.647 ns of insertion, and were not taken.

Detailed route
--------------

Detailed routing went from 9,037 violations to none in 73 s. The antenna
cure at its end found 541 nets, mended them with 511 metal bridges and 132 diodes,
and left none. On wires extracted with the slow rules, four read data nets
from the channels to the strip broke the 1.5 ns slew limit
(``u_linestore.region_data[0][28]`` at 1.80 ns), and the repair of the routed
design put 8 buffers on two of them and resized two cells; its first round
was undone and its second kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, ss_100C_1v60, flow's extraction
     - +2.117 ns
   * - Hold WNS, ff_n40C_1v95, flow's extraction
     - +0.107 ns
   * - Router markers, antenna violations, wiring faults
     - 0, 0, 0
   * - Standard cells (fillers and taps aside)
     - 33,564 cells, 532,427 um2
   * - Clock buffers
     - 1,258
   * - Wire
     - 2,617 mm, 405,408 vias
   * - Stage times (6 threads)
     - tree 30 s, global route 18 s, detailed route 105 s, final 21 s, GDS 50 s

The timing figures on the SRAM paths rest on the macro's typical-only view
and are estimates. The whole sign-off on this database is run 08.
