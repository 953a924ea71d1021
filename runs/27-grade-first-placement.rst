27 The 100 MHz grade: first synthesis and placement
===================================================

The grade (level ``cmpr_100``, folder ``build/cmpr_100/``) starts from A1's
patched RTL (``make a1-src``) and runs the flow's own stages through
``flow/cmpr_100.mk``, which gives them the grade's build folder, RTL list,
constraints (``constraints/cmpr_100/cmpr_func.sdc``: 10 ns, 375 ps of setup
uncertainty, 5.25 ns on the sample bus, 5.68 ns on the credits, 5.25 ns on
the lanes) and settings (``flow/cmpr_100/config.tcl``). The settings take
A0's outline, macro places, regions, grid, scan and spares from
``flow/cmpr/config.tcl`` and add B0's pins: ``flow/cmpr_100/pins.tcl``,
written by ``scripts/pin_plan.py`` from B0's final DEF, which the floorplan
lays shape by shape. Scan flops, clock gates, derates and uncertainty were in
from the first placement.

The first synthesis read its constraints without the shared electrical file:
synthesis lets an SDC read only below its own folder, and the grade's lies
one folder down (SDC-002, a warning). It was run again with the project's
root readable (tools/README.rst), and every figure below is from that run.

Before anything was changed, A1's and B0's final layouts of release 1.3 were
timed at 10 ns with the grade's constraints, and the worst setup path of each
class was read (``scripts/path_classes.tcl``, ss, extracted wires,
propagated clock):

.. list-table::
   :header-rows: 1

   * - Class
     - A1 at 12.5 ns
     - A1 at 10 ns
     - B0 at 10 ns
     - Grade placed (ideal clock)
   * - Sample bus, pin to register
     - +2.000
     - -0.750
     - -0.750
     - +3.609
   * - Credits in
     - +4.298
     - +1.718
     - +1.076
     - +2.568
   * - Lanes out
     - +5.574
     - +2.824
     - +2.334
     - +2.642
   * - Packer fill level, one cycle
     - +4.799
     - +2.299
     - +2.299
     - +2.522
   * - Credit counter, one cycle
     - +5.663
     - +3.163
     - +3.157
     - +2.583
   * - Coder, request to ``copy_data``
     - +1.342
     - -1.158
     - -1.158
     - +1.340
   * - SRAM read capture
     - +3.441
     - +2.191
     - +2.191
     - +3.091
   * - Clock gate enables
     - +2.859
     - +0.359
     - +0.359
     - +3.848

Figures in ns at ss_100C_1v60. A1's and B0's columns are on their routed
layouts with the flow's extraction; the grade's column is the placed layout
with wires estimated from placement and an ideal clock.

Sample bus
----------

In B0 of 1.3 the sample bus took 4.36 ns from the pin to its register, most
of it wire. ``port_valid`` is cleared by a reset gate (an ``and2``) whose
name matches only the catch-all pattern of the region settings, so the gate
was fenced into the strip while its register sat in H1's west end. The path
ran from the pin at x = 0.4 um to the gate at x = 1,451 um and back to the
register at x = 78 um, through four repeaters:

.. code-block:: text

   smp_valid (in)                          0.271   9.352
   rebuffer15078/Y (inv_2)     x 293 um    0.433   9.785
   rebuffer15079/Y (inv_6)     x 577 um    0.699  10.484
   u_ingress._356_/X (and2_4)  x 1,451 um  1.526  12.010
   rebuffer16155/X (buf_4)     x 900 um    1.205  13.215
   u_ingress.port_valid/D      x 78 um     0.226  13.441

The floorplan now fences every gate between a listed input and its first
registers with those registers (``region_input_cones``, the grade's
settings). The sample bus has one such gate; its data bits go straight to
their registers. At placement the pin-to-register path is one gate and
+3.609 ns at 5.25 ns. A0, A1 and B0 keep their settings and their layouts.

Other classes
-------------

The coder's request-to-copy path, the clock gate enables and the sample bus
were the three classes that A1's layout misses or nearly misses at 10 ns.
The coder's path is a selection by ``request_channel`` and
``request_offset`` whose select nets fan out to every copy register: A1's
layout, repaired for 12.5 ns, drives them through chains of five
``load_slew``/``rebuffer`` buffers. Synthesized and repaired for 10 ns, the
same logic keeps +1.340 ns at placement, with no change to the RTL or the
flow. The one-cycle loops (fill level and credit counter) keep more than
+2.5 ns. No class needed an RTL change, so the grade has no RTL patch of its
own.

Size and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (A0's cells)
     - Grade
   * - Synthesized cells, of them registers
     - 29,833, 12,876
     - 31,081, 12,876
   * - Synthesized standard-cell area with scan flops
     - 474,196 um2
     - 482,029 um2
   * - Placed standard-cell area
     - 500,519 um2
     - 512,847 um2
   * - Starting utilization, spares included
     - 44.7%
     - 45.4% (measured; the outline is A0's)
   * - H1, west end, H2, strip, north end, west gap at the start
     - 48.6, 10.2, 49.5, 45.9, 33.6, 3.7%
     - 49.5, 10.3, 50.7, 46.7, 33.3, 3.8%
   * - First global route after placement
     - 0 overflow
     - 0 overflow
   * - Setup at placement, estimated wires
     - +1.911 ns at 12.5 ns
     - +1.067 ns at 10 ns

The coders grew by 3,000 um2 each, so H2 starts at 50.7%, above A0's
planning figure of 50%. The grade's settings hold its channels to 52%
instead, with a written reason; the channels must still route, and the first
global route shows no overflow.
