08 First full sign-off
======================

The whole sign-off on run 07's final DEF and GDS (``make signoff-full``,
``signoff run signoff/cmpr.toml --out build/signoff/full -j 6``). It took 30
minutes, of which the KLayout DRC deck took about 15. The verdict:

.. code-block:: text

   SIGNOFF FAIL cmpr (not signed off): 25 passed; failed: bench, mutants, drc, electrical, record; not applicable: frozen, rebuilt, levels, faults

Timing, clocks, routing, antennas, the grid, LVS, power and IR drop passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup WNS, ss_100C_1v60
     - +2.165 ns
     - +21.791 ns
   * - Setup WNS, tt_025C_1v80
     - +4.193 ns
     - +22.943 ns
   * - Setup WNS, ff_n40C_1v95
     - +4.693 ns
     - +23.443 ns
   * - Hold WNS, ss_100C_1v60
     - +0.422 ns
     - +0.422 ns
   * - Hold WNS, tt_025C_1v80
     - +0.175 ns
     - +0.175 ns
   * - Hold WNS, ff_n40C_1v95
     - +0.090 ns
     - +0.090 ns

No path fails, so every TNS is 0. The other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency (mean at ss), skew, port register skew
     - 3.169 ns, 0.368 ns, 0.146 ns (at most 0.5)
   * - Clock pin slew at tt
     - 143.9 ps (at most 150)
   * - Router violations, opens, shorts, antenna nets
     - 0, 0, 0, 0
   * - Placed cells, cell area, utilization
     - 33,564, 532,427 um2, 78.2% (cells, taps and macros over the core)
   * - Power on the workload, tt_025C_1v80
     - 108.7 mW, of which 65.8 mW in the macros
   * - Static IR drop, VDD and VSS
     - 0.041% (0.74 mV) and 0.041% (0.73 mV), at most 2%

The power and the drop are estimates, since the macro's power is only what
its Liberty and the configuration's 6 mW state, and the drop is fed over all
81 met5 pin shapes of each supply.

Failures
--------

``bench`` and ``mutants`` passed every run and bar (29 of 30 and 17 of 20
mutants caught). They fail only because their rows in ``signoff/pending``
cover nothing:

.. code-block:: text

   fail pending/*: nothing fails under the pending row cmpr:bench: remove the row
   fail pending/*: nothing fails under the pending row cmpr:mutants: remove the row

``electrical`` failed on two items:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 15 pins over; worst u_rice0.g_channel[13].u_gate.u_cell/SCE 1.559 ns (at most 1.5), u_rice0.g_channel[8].u_gate.u_cell/SCE 1.558 ns (at most 1.5)
   fail slew/shift/ss_100C_1v60: 15 pins over; worst u_rice0.g_channel[13].u_gate.u_cell/SCE 1.559 ns (at most 1.5), ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between: credit0, credit1

The 15 pins are the test enables of lane 0's clock gates. One inverter of the
scan enable's tree (``rebuffer15587``, inv_12 at (1451, 884) um) drives 32
gate enables from x 396 to 1,564 um. The flow's own extraction put that net
just under the limit, and the repairs after the tree left it out, because the
scan enable is held by case analysis and the router's slew repair skips such
nets unless told to take them in (``layout_repair_design`` in
``tools/layout.tcl``). The credit inputs reach their reset gates
(sky130_fd_sc_hd__and2_0) straight from the pins.

``drc`` found two markers of one rule:

.. code-block:: text

   fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1511.64, 295.32) in cmpr, (1515.78, 1334.26) in cmpr

Both stand where an and2_0 abuts another cell on its left: o21ai_0
(``u_predictor._3387_``, flipped) against ``remap16612``, and a222oi_1
(``u_packer._1122_``) against ``u_packer._1121_``. Their npc shapes end at
different heights, and the step leaves a gap of 0.16 um.

``record`` is an error because ``runs/signoff.csv`` has no row for cmpr yet:

.. code-block:: text

   error run: runs/signoff.csv has no row for cmpr: run once with --record, and commit it

Fixes
-----

The flow was changed in three places for the next run: a buffer on every
input that reaches a cell other than a buffer, inverter or diode, put in
before the tree; the slew and load repair with the nets under case analysis
taken in and ``-slew_margin 10``, after the tree and on the global routes, and
the same for the repair of the routed design; one free site on each side of and2_0, as for the tie cell. Run 09
checks them.

Not checked in this run: density of metal fill (no ``[decks] density``), the
insides of the SRAM macros (black boxes), and glitch power.
