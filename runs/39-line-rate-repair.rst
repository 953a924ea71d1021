39 The line-rate repair: new layouts of all six levels
=====================================================

With credits at line rate, a firing started at T + ``GAP_MIN`` was discarded
whole when two status frames stood on lane 0 at its acceptance (one being
sent, one waiting): the framer counted both against lane 0's two
descriptors. Commit 3e60f65 gives the status frame a descriptor of its own,
so that only data frames count (specification, Discard). The change is in
``rtl/cmpr_framer.sv`` and reaches every level: A0, A1 and B0, the grade,
the derivative and C0. Each was laid out again from synthesis with the
flow's own stages at 6 threads; no level was patched on its earlier routed
database. A1 is again the metal-only stage on A0's new final database, and
B0 the change order on A1's. The scripts and settings of the earlier
layouts build at commit 4619802, release 1.6.

A first run of every level on the flow of release 1.6 gave these misses.
Each is placement-sensitive, and each fix below was judged on its own
level's routed layout.

.. list-table::
   :header-rows: 1

   * - Level
     - First run on release 1.6's flow
     - Cause
     - Fix (flow files)
   * - A0, A1, B0, derivative
     - 74 of A0's 86 pins and 77 of the derivative's moved along their
       edges; the grade's pin check against B0 failed
     - the pin placer orders the pins by the netlist
     - ``flow/cmpr/pins.tcl`` and ``flow/cmpr_384/pins.tcl``, the pins of
       A0 of release 1.2 and of the derivative of release 1.5, written by
       ``scripts/pin_plan.py`` from those layouts' final DEFs (rebuilt from
       commit 50a0bd8)
   * - A1
     - the metal stage stopped: ``net12087 loses a pin and has wire on
       met4``
     - S3[1:0], which A1 takes over, were tied by one tie cell with 21
       other loads, whose net used met4 for one jog
     - ``own_tie_pins``: the two pins get tie cells of their own in A0,
       placed beside their flops (floorplan and placement stages)
   * - A1
     - no inverted copy of ``reset_n``; then two router markers at a 1 um
       join among the credit counter's wires
     - the repairs left the name ``reset_n`` on one branch of the reset
       register's buffers; the nearest free span was a stub
     - the copy is searched from the register's output and measured to the
       copy's nearest pin; a branch joins a span of 2 um or more; both
       lanes take the spare group nearest their counter (``eco/metal.tcl``,
       ``eco/metal_route.tcl``, ``eco/a1/edits.tcl``)
   * - B0
     - the grade's pin check against B0 failed again; then B0's check
       failed: ``clock net clknet_8_0__f_clk gained ANTENNA_59/DIODE``
     - the change order placed the 38 moved pins in the order of their
       port registers; the router's own antenna cure added a diode on a
       clock net that it routed again beside the new lane buffers
     - the moved pins from ``flow/cmpr_100/pins.tcl`` (B0 of release 1.3);
       the router cures antennas with metal bridges alone
       (``eco/cmpr_b0.tcl``)
   * - derivative
     - the first global route failed (GRT-0116), 576 congested gcells in
       H1 east of the column gap and at the strip's west edge below H1
     - H1's east half placed at 48.2% while H1 started at 41.8%
     - H1 east of the column gap held at 40% (``h1_pin_end_length`` 480 um)
   * - A0 and C0
     - insertion delay 3.588 ns (A0 with the fixed pins) and 3.935 ns (C0),
       against 3.5 ns; C0's port arrival +0.352 ns at ss against 0.3 ns
     - the tree builder made 1,203 leaves on C0 (run 37: 908) and 13
       levels
     - ``clock_tree_options``: a leaf gathers registers over up to 400 um

Trials that were not taken: a routing estimate for the placement with the
global router's reserve (the derivative's placement came out the same), a
placement density of 0.50 for the derivative (842 gcell edges over the
reserve after the tree against 361), the tree without skew on purpose on C0
(the same tree), and C0's cluster span at 100, 200 and 800 um (2,414
leaves; 3.527 ns; 3.900 ns and +0.482 ns at ss). The span's effect is not
monotone, so C0's and A0's margins rest on this placement.

The grade's first whole sign-off failed its electrical check on one net:
``load_slew23389`` (buf_2) drove a 700 um wire from the strip to a slew
buffer in H1 with 1.54 ns of slew and 202.2 fF at ss (limits 1.5 ns and
198.7 fF), where the flow's own extraction saw no violation. The final
stage now resizes cells that the settings name on the routed design with
every other cell held (``final_resize``); with buf_4 the electrical check
passes 19 of 19 and the flow's setup and hold are unchanged.

Results
-------

Each level's whole sign-off ran in the working build with ``--record``,
one at a time, and wrote its figures to ``runs/signoff.csv``. The own
checks (``make own-checks``, ``a1-checks``, ``b0-checks``,
``grade-checks``, ``d384-checks``, ``c0-checks``), the checks run to be
seen failing (``own-mutants``, ``a1-mutants``, ``a1-spare-report-mutants``,
``a1-masks-mutant``, ``b0-mutants``, ``grade-mutants``, ``d384-mutants``,
``c0-mutants``) and the hand-off views of all six levels ran on the same
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - B0 on A1
     - 100 MHz grade
     - 384-sample derivative
     - Stepping C0
   * - Whole sign-off in the working build, with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at ss, hold at ff
     - +1.770 ns, +0.067 ns
     - +1.770 ns, +0.067 ns
     - +1.770 ns, +0.067 ns
     - +1.328 ns, +0.095 ns
     - +0.802 ns, +0.104 ns
     - +0.878 ns, +0.046 ns
   * - Power on the workload at tt
     - 79.80 mW
     - 79.82 mW
     - 79.99 mW
     - 88.84 mW
     - 77.03 mW
     - 81.20 mW
   * - Cells synthesized, standard-cell area
     - 29,615, 535,104 um2
     - 29,622, 535,104 um2
     - 29,622, 535,375 um2
     - 30,908, 547,267 um2
     - 29,674, 535,272 um2
     - 30,763, 544,686 um2
   * - Coverage and mutants (sign-off)
     - 100% lines (805), 99.39% branches (328 of 330); mutants 30 of 30, 16 of 20
     - 100% lines (810), 99.40% branches (330 of 332); mutants 30 of 30, 16 of 20
     - A1's RTL and bench: as A1
     - A1's RTL and bench: 30 of 30, 16 of 20
     - 100% lines (821), 99.41% branches (336 of 338); mutants 29 of 30, 16 of 20
     - 99.79% lines (940 of 942), 99.47% branches (374 of 376); mutants 30 of 30, 16 of 20
   * - Insertion delay and skew at ss
     - 3.451 ns, 0.398 ns
     - 3.451 ns, 0.397 ns
     - 3.451 ns, 0.396 ns
     - 3.390 ns, 0.326 ns
     - 3.171 ns, 0.282 ns
     - 3.482 ns, 0.360 ns
   * - Port registers' mean arrival from B0's 3.211, 1.765 and 1.153 ns at ss, tt, ff
     - 
     - 
     - the reference
     - -0.024, -0.019, -0.004 ns
     - 
     - +0.093, +0.059, +0.050 ns
   * - Global route after the tree, gcell edges over the router's reserve
     - 2
     - A0's
     - A0's
     - 42
     - 379
     - 62
   * - Detailed route
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - Change against the start
     - 
     - metal only: 17 spares, 38 nets on met1 to met3; base layers and via3 to met5 A0's
     - 36 cells added, 0.099% of 36,341; no clock change against A1 or A0
     - 
     - 
     - 
   * - Pins
     - release 1.2's
     - A0's
     - moved pins at release 1.3's places
     - B0's
     - release 1.5's
     - B0's
   * - Own checks, checks seen to fail, hand-off views
     - ``own-checks``, ``own-mutants``, ``handoff``
     - ``a1-checks``, ``a1-mutants``, ``a1-spare-report-mutants``, ``a1-masks-mutant``, ``handoff-a1``
     - ``b0-checks``, ``b0-mutants``, ``handoff-b0``
     - ``grade-checks``, ``grade-mutants``, ``handoff-100``
     - ``d384-checks``, ``d384-mutants``, ``handoff-384``
     - ``c0-checks``, ``c0-mutants``, ``handoff-c0``

Mutants that were no bad input on these layouts were changed to name an
input that is: A1's spare-report mutant leaves out the clear buffer that
the new edits wire (``spare_25_buf_4_0``; release 1.3 used
``spare_39_buf_4_0``), and the grade's path-class mutant names the lane
outputs, which carry 2 hold cells, since its sample bus carries none. The
floorplan check's scan tracer now follows the ``clkdlybuf4s`` cells that
the hold repair put on two of A0's chains.

A CI run (``sh .ci/run``, clean clone of commit 0510d2e, empty home)
exited 0 in 11 minutes 49 seconds, and the placed DEFs of A0, the grade,
the derivative and C0 of an earlier CI clone (commit 0bf556e, the same
flow up to placement) equal the working build's byte for byte. A0's and
the derivative's final DEFs rebuilt with the final stage of commit 41c7291
equal those signed off.

Not done in this run: a clean ``make signoff`` of main from an empty build
folder, so no release is declared on these layouts.
