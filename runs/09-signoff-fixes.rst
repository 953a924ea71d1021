09 Port buffers, scan enable slew and npc spacing
==================================================

Run 08's flow with the three fixes that its failures called for, from the
same placement:

- a buffer (sky130_fd_sc_hd__buf_2) on every input that reaches a cell other
  than a buffer, inverter or diode, put in before the tree. 33 inputs got
  one: the credits, the reset, two scan inputs and the sample bus, whose port
  registers sat right behind their pins.
- the slew and load repair with the nets under case analysis taken in and
  ``-slew_margin 10``, after the tree and on the global routes, and the same
  for the repair of the routed design, so that the scan enable's tree is repaired too and keeps a tenth of
  the slew limit for the difference between the flow's extraction and
  sign-off's.
- one free site on each side of sky130_fd_sc_hd__and2_0, as for the tie cell.

The checks that had failed, and those that the changes touch, were run again
into a folder of their own (``--only electrical,drc,clocks,slack,routing,antenna,placement``,
24 minutes). All seven passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 353 s
   PASS  drc          3 of 3 items passed, 1423 s
   SIGNOFF PARTIAL cmpr (not signed off): 7 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Slew over the limit, ss_100C_1v60
     - 15 pins, worst 1.559 ns
     - none
   * - Inputs without a buffer
     - credit0, credit1
     - none
   * - DRC markers
     - 2 (npc.2)
     - 0
   * - Setup WNS, func, ss_100C_1v60
     - +2.165 ns
     - +1.416 ns
   * - Hold WNS, func, ff_n40C_1v95
     - +0.090 ns
     - +0.031 ns
   * - Clock latency (mean at ss), skew
     - 3.169 ns, 0.368 ns
     - 3.419 ns, 0.334 ns
   * - Clock pin slew at tt
     - 143.9 ps
     - 132.2 ps
   * - Overflowing gcell edges, share of 0.1 kept on met1 and met2
     - 8
     - 6
   * - Standard cells, area
     - 33,564, 532,427 um2
     - 34,181, 532,157 um2

The worst setup path is now the sample bus's second stage
(``u_ingress.port_data[1]`` to ``u_regs.length[9]``) and the worst hold path
runs from ``scan_in[1]`` through its new buffer to
``u_predictor.b_residual[0][4]/SCD``.

The project's clock script fails on this database, because the tree came out
0.26 ns later than run 07's from an almost equal placement:

.. code-block:: text

   clock: insertion max 3.707 ns at u_rice0.g_channel[0].residuals[140]$_DFF_P_/CLK
   clock: insertion min 3.366 ns at u_framer.record_crc[0][30]$_DFFE_PP_/CLK
   clock: skew 0.342 ns, mean arrival 3.520 ns over 12874 pins
   clock: ERROR insertion delay 3.707 ns is above 3.500 ns

The latest pins sit behind lane 0's clock gates. On the slow corner's wires
the trunk reaches such a gate 2.2 ns after the clock edge, the gate takes
0.34 ns, and its branch, which spans the whole channel, four levels and
0.95 ns. The free registers are padded with single buffers to the same
arrival. A limit of 0.45 ns on the tree's skew cut the builder's estimate of
the latest arrival by 0.17 ns but put 0.46 ns between registers before
routing and 570 more buffers in, and was not taken. Keeping each gate's
registers together in placement, or a trunk built by the flow with taps in
the channels, would cut the depth behind the gates. The whole sign-off was
not run again on this database.
