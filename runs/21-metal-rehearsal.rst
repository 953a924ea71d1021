21 Metal-only change, rehearsal
===============================

The metal-only stage (``eco/metal.tcl``) was rehearsed on a copy of A0's
final database of run 20, in ``build/cmpr_metal/``, with the edit list
``eco/metal_rehearsal.tcl``, which keeps the function. ``make metal
metal-gds metal-signoff`` took 12 minutes, 15 s of it in the stage itself.
The rehearsal is a test of the stage and of the spares' reach and is not
released.

.. list-table::
   :header-rows: 1

   * - Region
     - Edit
     - Net, wire before and after
   * - H1
     - ``spare_00_buf_4_0`` drives 7 of the 13 loads of ``net16300``
     - 1,170 um, then 1,068 um and 209 um (``metal_h1_far``)
   * - H1
     - ``spare_00_diode_2_0`` joins ``metal_h1_far``
     - the router reported no antenna; the diode was joined to rehearse it
   * - H2
     - ``spare_15_buf_4_0`` drives 1 of the 10 loads of ``u_rice1._03303_``
     - 915 um, then 953 um and 57 um
   * - strip
     - ``spare_24_buf_4_0`` drives 1 of the 2 loads of ``net16194``
     - 1,433 um, then 1,411 um and 80 um
   * - strip, north end
     - ``spare_41_buf_4_0`` drives 1 of the 5 loads of ``net15161``
     - 1,080 um, then 1,109 um and 83 um
   * - strip
     - ``spare_20_dlygate4sd3_1_0`` before
       ``u_predictor.g_channel[6].sums[51]`` D, a path from
       ``u_predictor.d_block_end`` with 6.811 ns of setup slack at ss
     - setup slack at the driver 5.615 ns after, hold 0.889 ns

The stage lifted dont_touch from the six spares and their tie nets only and
set it again, rerouted the 15 nets whose pins changed, and left every one of
the 135,548 instances where A0 has it. The router reported 0 markers, 0
antenna violations and 0 wiring faults. ``net16300`` is a scan path, which
the functional constraints leave untimed.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 467 s
   PASS  drc          3 of 3 items passed, 675 s
   figures: wire_length_um=2.6198e+06 period_ns=12.5 setup_slack_ns=1.7651 hold_slack_ns=0.088837
   SIGNOFF PARTIAL cmpr_metal (not signed off): 7 passed; not run: ...

The ``[frozen]`` table (``signoff/cmpr_metal.toml``) kept base_layers,
logic, ports, pins, outline and clock_tree with 0 changes each, and 0 cells
added, removed, resized or moved. The sign-off counted 75 nets rerouted, so
the router moved wires of about 60 nets that no edit touched. Setup slack is
+1.765 ns at ss (A0 +1.761 ns) and hold +0.089 ns at ff (A0 +0.089 ns).

Not covered: the other sign-off checks were not run on the rehearsal
(electrical, clocks, power, IR and the rest), no inverter pair was tried, the
stage's own antenna repair with a spare diode did not run because the router
reported no antenna, and no change of function was rehearsed (a real one
drops ``logic`` from the frozen list and points ``files.synth`` at the
changed RTL's netlist).
