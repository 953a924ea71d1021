24 B0 of release 1.3, on stepping A1
====================================

B0's masks are not yet made, so B0 of 1.3 is the change order
(``eco/cmpr_b0.tcl``, unchanged) run on A1's final database of run 23, and
it carries A1's flags. Run as in 1.2, with the released RTL, bench and A0's
netlist, B0 would fail on A1: the released model expects S3[1:0] at 0, and
equiv and rtl would compare the flags' registers with constants. So
``signoff/cmpr_b0.toml`` takes A1's design description
(``build/cmpr_a1/src/design.json``), the patched RTL's netlist as
``files.synth`` and A1's DEF as its ``[frozen]`` start, and ``make b0``
takes A1's final folder and kit (``ECO_FROM`` defaults to
``build/cmpr_a1/final``).

The first try stopped in the change order's supply check: 343,728 of 513,932
supply pins unconnected after B0 put in its fillers. A1's database is read
from a DEF, which keeps the connections but not the power grid stage's
global connection rules, so the new fillers got none. The metal-only stage
now gives those rules again before it writes A1's database; A1's DEF,
netlist, GDS and SPEF stayed the same byte for byte.

.. code-block:: text

   b0: ss_100C_1v60  sample_bus setup   0.780 ns, hold   0.766 ns
   b0: ss_100C_1v60  credits    setup   2.487 ns, hold   0.975 ns
   b0: ss_100C_1v60  lanes      setup   3.587 ns, hold   0.904 ns
   PASS  frozen       5 of 5 items passed (logic, clock_tree, outline,
                      ports, placement against A1: 0 changes)
   PASS  equiv        6 of 6 items passed, 12884 of 12884 registers
   PASS  goals        5 of 5 items passed (changed_instances_pct 0.10438)
   figures: ... cell_area_um2=5.3038e+05 power_mw=79.837 setup_slack_ns=0.87766
            hold_slack_ns=0.089048 ...
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

``make b0-checks`` counted the change against A1 and against A0 with the
same result: 39 instances added (36 lane buffers, one antenna buffer and two
router diodes; the sign-off counts 37, without the diodes), 0 removed,
resized or moved, 0.110% of 35,446, the clock network of 1,636 cells
unchanged, the eight macros and the 50 other pins in place, the 38 moved
pins in the east third of the north edge. Insertion 3.079 ns, skew 0.390
ns, 67 ports at their B0 budgets, scan shift through the 8 chains of B0's
netlist, and the floorplan check with A0's final results but for the pin
line, which lists the moved pins, all PASS. ``make b0-mutants`` caught its
three planted faults.

.. list-table:: B0 of 1.2 and of 1.3
   :header-rows: 1

   * - Figure
     - 1.2 (run 20, on A0)
     - 1.3 (on A1)
   * - setup slack, ss
     - +0.878 ns (sample bus)
     - +0.878 ns (sample bus)
   * - hold slack, ff
     - +0.089 ns
     - +0.089 ns
   * - power at tt
     - 79.81 mW
     - 79.84 mW
   * - added instances
     - 38
     - 39
   * - changed instances
     - 0.107%
     - 0.110%
   * - clock changes
     - 0
     - 0
