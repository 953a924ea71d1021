30 The 384-sample derivative: first synthesis and placement
============================================================

The derivative (level ``cmpr_384``, folder ``build/cmpr_384/``) starts from
the copy that ``make d384-src`` writes: ``rtl/`` and ``tb/`` with A1's
patches and then ``eco/d384/rtl.patch`` and ``eco/d384/bench.patch``. Its
flow runs the flow's own stages through ``flow/cmpr_384.mk`` with its
folder, RTL list, macro (``sky130_sram_1kbyte_1rw1r_32x256_8``),
constraints (``constraints/cmpr_384/cmpr_func.sdc``, A0's budgets at
12.5 ns) and settings (``flow/cmpr_384/config.tcl``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - A0 (1.2)
   * - cells after synthesis
     - 29,788
     - 29,771
   * - registers
     - 12,865
     - 12,874
   * - standard-cell area with scan flops
     - 473,891 um2
     - 474,196 um2
   * - coders, with scan flops
     - 150,100 and 149,368 um2
     - 150,230 and 149,257 um2
   * - line store, with scan flops
     - 51,919 um2
     - 52,345 um2
   * - macros
     - 1,525,700 um2
     - 2,276,308 um2

The smaller store saves one address bit a macro and one bit of the pair
counters. The local selection that the floorplan needs (``u_local`` in each
coder, about 820 to 910 cells) costs about as much as the address bits save.
Synthesis first merged ``u_local`` into its coder, which left no cell with
the instance's name to fence, so the instance keeps its border
(``keep_hierarchy``). Synthesis also took 118 gates to the top with no unit
in their names, 87 of them the framer's (A0: 22).

Floorplan trials
----------------

Each trial is the first placement and its global route, with routes held
to the tracks (``make d384-place d384-fpcheck``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Channels, strip
     - Start
     - Regions at the start
     - Global route
     - Setup at the route
   * - a
     - 140.7 um, 427 um
     - 43.8%
     - H1 42.2, H2 39.7, strip 47.6, north 39.5%
     - not judged, below 44.5%
     -
   * - b
     - H1 133.8, H2 126.9 um, 427 um
     - 45.1%
     - H1 44.9, H2 45.5, strip 48.4, north 39.8%
     - 299 gcell edges over, horizontal, in H2's east half
     - -1.945 ns, coder request to copy
   * - c
     - 133.8 um, 427 um
     - 44.7%
     - H1 45.0, H2 42.3, strip 48.0, north 39.5%
     - 13 edges over
     - -3.960 ns, framer record to lane data through top-level gates
   * - d
     - as c, top-level gates fenced
     - 44.7%
     - H1 44.9, H2 42.0, strip 48.0, north 39.9%
     - 2,080 edges over, horizontal, in H1
     - -1.168 ns
   * - e
     - 140.7 um, 417 um, north end up to 45%
     - 44.5%
     - H1 42.3, H2 39.6, strip 48.7, north 40.8%
     - 8 edges over
     - -0.970 ns, coder request to copy

Trial b failed on routing, not density: the seven chains' 1,400 outputs run
along the channel to the local selection, and a 126.9 um channel lacks the
horizontal tracks. Trial c's worst path ran from the framer's record
registers out through gates that synthesis had taken to the top, placed
freely about 1 mm away in H2, and back into the north end. The floorplan
now fences such a gate with the one region whose cells it connects to
(``region_follow_top``); 91 gates were fenced. At 133.8 um a channel
routes or not by chance (13 edges in c, 2,080 in d), so the channels were
given one more step each (trial e), and the strip narrowed from 427 to
417 um to keep the utilization in its bounds. The north end then starts at
40.8%; A0's 40% limit there keeps room for B0's buffers, which the
derivative does not plan, so its limit is 45%.

Worst path of each class on trial e's placed layout (``scripts/path_classes.tcl``,
ss, wires estimated from placement, ideal clock):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - Sample bus, pin to register
     - +6.350 ns
     - smp_valid to ``u_ingress.port_valid``, one gate
   * - Credits in
     - +5.601 ns
     - credit1 to ``u_framer.credit_port[1]``
   * - Lanes out
     - +6.259 ns
     - ``u_framer.lane_data[1][13]`` to lane1_data[13]
   * - Packer fill level, one cycle
     - +4.858 ns
     - ``u_packer.fill[0]`` to itself
   * - Credit counter, one cycle
     - +6.045 ns
     - ``u_framer.credits[1]``
   * - Coder, request to ``copy_data`` (block word from channel to strip)
     - +2.201 ns
     - ``u_rice0.request_channel[2]`` through ``u_local`` to ``copy_data[1]``
   * - SRAM read capture
     - +4.644 ns
     - ``u_sram[4]`` dout0[16] to its read register
   * - Clock gate enables
     - +5.002 ns
     - ``u_rice0.pointer[1]`` to a queue gate
   * - All
     - +1.604 ns
     - the predictor's pair sums

The floorplan check on trial e passes every item: 44.5% (44.53%) at the
start with 749 spares, height over width 1.310, every region at 48.7% or
less, keep-outs, gaps, orientations, pins, chains and layers. The check's
orientation item found a macro's gap side from clk0, which the 1 KB macro
has on its south edge; it now uses csb0, which both macros have on their
west edge, and gives A0 the same 0 failures.

Not run here: the central spine between two macro columns, because trial e
passed on density and routed with 8 edges over.

.. image:: ../doc/images/cmpr_384_placed.png
   :width: 400

The placed layout of trial e (``make d384-placed-picture``): the channels
hold the macros' wrappers, seven chains of a coder and its local selection
at their east ends, the strip the rest, and the framer the north end.
