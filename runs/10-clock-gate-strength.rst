10 Clock gate strength
======================

Run 09 missed the insertion delay limit by 0.21 ns. Its latest pins sat
behind ``u_rice0.g_channel[0].u_gate``, the only coder gate that the tree
builder had left at ``sky130_fd_sc_hd__sdlclkp_1``. The slow corner's path to
``u_rice0.g_channel[0].residuals[140]`` on extracted wires:

.. code-block:: text

   0.218   clk (in)
   2.258   clkbuf_leaf_5_clk/X (buf_8), seven levels from the pin
   2.638   u_rice0.g_channel[0].u_gate.u_cell/GCLK (sdlclkp_1), 0.380 ns
   3.690   clkbuf_leaf_6_u_rice0__00001_/Y, four levels under the gate
   3.707   u_rice0.g_channel[0].residuals[130]$_DFF_P_/CLK

The coder gates each drive 202 registers, spread from x 100 to 1,340 um
across their channel, because the block copy gathers one bit of all 16
channels. The builder balances every register against the slowest gated
branch, so the free registers were padded to within 0.34 ns of this one
(3.366 ns at the earliest).

The tree stage now sets all 48 gates to ``sky130_fd_sc_hd__sdlclkp_4`` before
the tree is built, and keeps them from resizing. Swapping the cell without
keeping it was tried first: the builder then resized seven gates back to
``sdlclkp_2`` and the insertion delay rose to 4.241 ns, so that version was
not taken. Everything else is run 09's flow from the same placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Gates swapped, builder free to resize
     - Run 10, gates swapped and kept
   * - Builder's latency estimate
     - 2.998 to 3.102 ns
     - 3.270 to 3.363 ns
     - 2.558 to 2.667 ns
   * - Insertion delay, slow corner's extracted wires
     - 3.707 ns
     - 4.241 ns
     - 3.349 ns
   * - Skew
     - 0.342 ns
     - 0.404 ns
     - 0.398 ns
   * - Mean arrival, all pins and port registers
     - 3.520, 3.497 ns
     - 4.012, 3.967 ns
     - 3.132, 3.104 ns
   * - Clock buffers, tree levels
     - 1,340, 11 to 14
     - 1,313, 10 to 13
     - 1,278, 9 to 11
   * - Setup WNS at ss, flow's extraction
     - +1.290 ns
     - +1.446 ns
     - +2.176 ns
   * - Hold WNS at ff, flow's extraction
     - +0.094 ns
     - +0.105 ns
     - +0.103 ns
   * - Overflowing gcell edges, router markers
     - 6, 0
     - 2, 0
     - 5, 0
   * - Standard cells, area (fillers and taps aside)
     - 34,181, 532,157 um2
     - 33,970, 530,785 um2
     - 33,598, 532,956 um2

The latest pin is now a free register (``u_linestore.hold[10][17]``, 3.349 ns)
and the earliest a gated one (``u_rice1.g_channel[8].residuals[154]``,
2.952 ns). The insertion figures come from ``make clock-skew`` on the final
DEF with the flow's slow-corner SPEF.
