12 Outline at 45% and its sign-off
==================================

The specification's limits hold the die between 3,590,000 and 3,625,000 um2,
which is the outline of 45% starting utilization (44.5% to 46%). Run 10's die
(1,646.8 by 2,219.5 um, 3,655,110 um2) started at 43.3%, so the whole
sign-off failed ``goals`` on it. The derivation of the new outline is in
``doc/physical.rst`` (Outline). In short, H1 gave one 6.9 um step, H2 two
and the strip 6 um, which brings every region to 49.5% or less and the ratio
to 1.339.

First pass: antenna
-------------------

The first layout on the new outline met timing (setup +1.473 ns at ss on the
flow's extraction, insertion 3.251 ns, skew 0.255 ns) and the router found no
marker. The whole sign-off failed ``antenna`` on two nets into the macros:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 107 s
         fail nets: 2 nets break an antenna rule: net15110 on met3 at
         u_linestore.u_sram[4].u_wrapper.u_macro/csb0 (ratio 1127.07, at most 400.00),
         u_linestore.region_data[1][24] on met4 at
         u_linestore.u_sram[5].u_wrapper.u_macro/din0[24] (ratio 3215.07, at most 400.00)

The macros' input pins carry the run-time view's gate area of 0.06 um2 and no
diffusion. The sign-off's checker counts every met3 wire of ``net15110`` (about
40 um, reached through met1 and met2 from the pin) against that pin alone, with
no credit for the driver's diffusion, and the same for the met4 wire that joins
the ``din0[24]`` pins of two macros across H2. The router's own antenna check
credits the driver (a required side-area ratio of 2,918 for the same wire), so
it reported 0 and its repair left both nets alone. Run 10 had no such route by
chance.

Fix
---

The global route stage now gives each macro input that has a real driver a
``sky130_fd_sc_hd__buf_2`` of its own, placed in the rows beside the pin and
kept from the repairs (328 buffers; the 128 inputs tied by ``conb_1`` are left
alone). The net from each buffer is held below its pin's layer (met1 to met2
for the met3 pins, met1 to met3 for the met4 pins), so only the way into the
pin reaches that layer, and the long routes end on the buffers' inputs.
Holding the original nets below their pins' layers without the buffers was
tried first: global route then overflowed 74 gcell edges, all in H1 at the
west end of the east macros' pin row. With the buffers it still overflowed 56
edges there. That is where the address, mask and first data pins of four
macros meet the lane 0 coder, at about 60% local density. The global
placements now hold the cells to 35% over the first 140 um of that pin row,
and the area is released before legalisation, so the taps under it stay
legal. Global route then overflowed 6 edges, against 5 in run 10.

Results
-------

The whole sign-off (``make signoff`` in the working checkout at 9651b32, the
flow files as committed there) gave SIGNOFF PASS, 29 checks, in 10.5 minutes
with 8 cores, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 114 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  drc          3 of 3 items passed, 631 s
   SIGNOFF PASS cmpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 and its sign-off (run 11)
     - Run 12
   * - Die, ratio
     - 1,646.8 x 2,219.5 um, 1.348
     - 1,640.8 x 2,197.8 um, 1.339
   * - Die area
     - 3,655,110 um2 (goal failed)
     - 3,606,129 um2 (goal 3,590,000 to 3,625,000)
   * - Core
     - 1,637.6 x 2,208.6 um
     - 1,631.6 x 2,186.9 um
   * - Starting utilization, specification's formula
     - 43.3%
     - 45.2% (486,991 um2 over 1,077,430 um2 of open rows)
   * - Region densities at the start (H1, H2, strip, north end)
     - 47.9%, 46.5%, 44.1%, 34.9%
     - 49.5%, 49.3%, 46.5%, 36.1%
   * - Standard cells, area (fillers and taps aside)
     - 33,598, 532,956 um2
     - 34,494, 539,636 um2
   * - Utilization at the end, specification's formula and sign-off's
     - 47.4%, 78.2%
     - 50.1%, 79.4%
   * - Global route overflow over the reserve
     - 5 gcell edges
     - 6 gcell edges
   * - Router markers, DRC, antenna, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Setup WNS, func (ss, tt, ff)
     - +2.241, +4.604, +4.851 ns
     - +1.839, +4.584, +4.916 ns
   * - Hold WNS, func (ss, tt, ff)
     - +0.450, +0.202, +0.093 ns
     - +0.450, +0.180, +0.084 ns
   * - Setup WNS, shift (ss, tt, ff)
     - +22.731, +23.354, +23.601 ns
     - +22.606, +23.334, +23.666 ns
   * - Hold WNS, shift (ss, tt, ff)
     - +0.450, +0.202, +0.093 ns
     - +0.450, +0.180, +0.084 ns
   * - TNS, setup and hold
     - 0
     - 0 in every mode at every corner
   * - Insertion delay, skew (``make clock-skew``)
     - 3.349 ns, 0.398 ns
     - 3.356 ns, 0.365 ns
   * - Port skew, clock slew (sign-off)
     - 0.148 ns, 137 ps
     - 0.180 ns, 144 ps (limit 150 ps)
   * - Power at tt on the workload
     - 108.4 mW (65.8 mW macros)
     - 108.9 mW (65.8 mW macros)
   * - Static IR drop, VDD and VSS
     - 0.041%, 0.041%
     - 0.041%, 0.040%
   * - Coverage, mutants
     - 100% and 100%, 29 of 30 and 17 of 20
     - the same

The worst setup path is still inside the predictor
(``u_predictor.a_sample0[0]`` to ``b_residual[1][29]``). The worst hold path
runs from ``scan_in[0]`` to the reset register's scan input at ff. The
insertion figure comes from ``make clock-skew`` on the final DEF with the
flow's slow-corner SPEF, and the latest pin is
``u_rice1.g_channel[12].residuals[12]``.

Not checked here: the clock slew of 144 ps is 6 ps under the sign-off's
limit, and the run does not say how much of that margin the B0 change uses
(run 14 reads it again). The SRAM paths rest on the macro's typical view
(run 13 gives the slow-corner estimate). IR drop takes the block's met5 pins
as ideal sources.
