06 Floorplan for RICE_BLOCK = 10
================================

The regions were sized from the synthesized area with scan flops of the
cells fenced into each (H1 157,654 um2, H2 156,400 um2, strip 122,534 um2,
strip north end 49,431 um2). A channel row is about 1,322 um long, so holding
H1 at 48% takes about 251 um of rows, or a channel of 247 um that the gcell
grid of the macros' edges rounds to 252.76 um. The strip at 192 um holds its
share at 44%, and its north end of 750 um holds the framer at 35%.

A first try with a 178 um strip gave 44.5% utilization but a 1.360:1 outline,
which the floorplan check refused (its band is 1.25 to 1.35). The 192 um
strip keeps the outline at 1.348:1 and costs 1.2 points of utilization:

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip 178 um
     - Strip 192 um (taken)
   * - Die
     - 1,632.5 x 2,219.5 um
     - 1,646.8 x 2,219.5 um
   * - Height over width
     - 1.360 (fails)
     - 1.348
   * - Starting utilization
     - 44.5%
     - 43.3%
   * - Strip at the start
     - 47.6%
     - 44.1%
   * - WNS, global-route parasitics
     - +0.268 ns
     - +1.078 ns

Against run 05 on the old floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Starting utilization
     - 50.2%
     - 43.3%
   * - H1, H2 at the start
     - 58.2%, 56.6%
     - 47.9%, 46.5%
   * - WNS, placement parasitics
     - +1.571 ns
     - +1.734 ns
   * - WNS, global-route parasitics
     - +0.427 ns
     - +1.078 ns
   * - Overflow
     - 0
     - 0

The outline is taller than the plan's 1.3:1 because the coders grew by a
fifth with the block length and sit in the channels, whose length the macros
fix. Every item of the floorplan check passed, the placed netlist was proved
equal to the RTL, and the early sign-off checks passed (lock, placement taps,
exceptions, constrained, sdc). The worst paths at global-route parasitics:

.. code-block:: text

   u_rice0.request_length[2]  -> u_rice0.copy_data[3]          +1.078 ns
   u_ingress.port_data[2]     -> u_regs.length[9]              +1.145 ns
   u_ingress.port_data[2]     -> u_regs.write_error_late       +1.168 ns
   u_rice0.request_channel[1] -> u_rice0.copy_data[49]         +1.183 ns

On global-route parasitics 62 pins break the 1.5 ns slew limit, by up to
0.22 ns, and 4 drivers their capacitance limit, by up to 0.04 pF; the
placement estimate had none. The repair after global routing,
with the clock tree, is left to the next stages. The router's own estimate
puts 5.3% of the die above what detailed routing can fill, tightest at
(814, 538) um, in H1 just east of the column gap.
