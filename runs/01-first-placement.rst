01 First placement
==================

The first run of the real RTL (RICE_BLOCK = 8, 26,385 cells and 11,386 flops
after synthesis) through the floorplan, scan flops, power grid and placement,
on the plan's floorplan with 205 um channels and a 190 um strip. Placement
repaired slew and load only.

The placement estimate met the clock (WNS +0.431 ns), but the first global
route's parasitics gave -0.888 ns on five endpoints in lane 0's coder, and one
gcell edge overflowed. From the setup report:

.. code-block:: text

   Startpoint: u_rice0.request_channel[1]$_DFFE_PP_
   Endpoint: u_rice0.copy_data[75]$_DFFE_PP_
     67    0.398    0.738    0.648    3.808 v u_rice0._05132_/Y (sky130_fd_sc_hd__clkinv_8)
      1    0.054    1.835    2.073    9.582 ^ u_rice0._06922_/Y (sky130_fd_sc_hd__a22oi_1)
                                      -0.888   slack (VIOLATED)

The congestion report named one horizontal edge with no track and one route,
net u_linestore._0864_, in the gcell from (1442.1, 662.4) to (1449.0, 669.3) um.

The path is the coder's block copy: a 16:1 channel select of the block
buffers, then the offset window and the length mask, in one cycle, with the
select decoded once for buffers spread over the whole channel. Weak cells
drive the long wires (a22oi_1 at 1.8 ns of slew). The overflow lies in the
gcell that straddles the east edge of macro 3, on the tie-off of its unused
read port, where the macro's edge leaves the gcell no met1 track.

The flow then got a setup repair at placement with 1.0 ns in hand for the
routes, and the macros' side edges were put on the router's 6.9 um gcell grid
like their top edges (run 02).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - WNS, placement parasitics
     - +0.431 ns
   * - WNS, global-route parasitics
     - -0.888 ns
   * - TNS, global-route parasitics
     - -1.704 ns
   * - Overflow
     - 1 gcell edge
   * - Standard-cell area
     - 444,197 um2

Not checked here: the floorplan check, the equivalence check and the early
sign-off checks, which were run from run 02 on.
