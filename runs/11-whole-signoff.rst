11 Whole sign-off on run 10
===========================

The whole sign-off (``signoff run signoff/cmpr.toml --record``, 8 cores) ran
three times on run 10's layout, in func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Commit
     - How
     - Verdict
   * - e62d883
     - ``make signoff-full`` in the working checkout
     - every check passed; record failed only on its stale pending row from
       run 08, which was then removed
   * - a440716
     - ``make signoff`` from a clean clone, 15 min from an empty build folder
     - SIGNOFF PASS (lock not applicable, since the clone had no lock beside
       it)
   * - c6d6141
     - ``make signoff`` in the working checkout, after the assertion rewrite
       of 3b65a92 rebuilt everything from synthesis, 10 min
     - SIGNOFF PASS, 29 checks passed

The layout came out the same in all three: the same cell area, wire length,
slack and power figures, and ``runs/signoff.csv`` was written unchanged. The
figures below are from the last run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 593 s
   SIGNOFF PASS cmpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing
------

TNS is 0 in every mode at every corner. The SRAM paths rest on the macro's
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Output setup, output hold
   * - func, ss_100C_1v60
     - +2.241 ns (``u_predictor.a_sample0[0]`` to ``b_residual[0][28]``)
     - +0.450 ns
     - +3.535 ns, +1.050 ns
   * - func, tt_025C_1v80
     - +4.604 ns
     - +0.202 ns
     - +5.237 ns, +0.508 ns
   * - func, ff_n40C_1v95
     - +4.851 ns
     - +0.093 ns (``g_channel[13].sample[9]`` to ``g_channel[11].sample[9]/SCD``)
     - +5.946 ns, +0.312 ns
   * - shift, ss_100C_1v60
     - +22.731 ns
     - +0.450 ns
     - +36.035 ns, +1.050 ns
   * - shift, tt_025C_1v80
     - +23.354 ns
     - +0.202 ns
     - +37.737 ns, +0.508 ns
   * - shift, ff_n40C_1v95
     - +23.601 ns
     - +0.093 ns
     - +38.446 ns, +0.312 ns

Clocks, layout and power
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Port register skew (84 registers)
     - 0.148 ns at ss, mean arrival 3.042 ns
   * - Clock pin slew at tt
     - 137 ps (at most 150)
   * - Worst slew, capacitance
     - 1.171 ns at an SRAM address pin (held to 1.5 ns), 24.71 fF (at most 27.56)
   * - Router, DRC and antenna markers
     - 0, 0 (236 KLayout rules), 0
   * - LVS
     - 138,867 instances, 34,820 nets and 88 ports compared, no fault
   * - Cells placed, standard-cell area
     - 33,598, 532,956 um2
   * - Die, core
     - 1,646.8 x 2,219.5 um, 1,637.6 x 2,208.6 um
   * - Sign-off utilization, macros counted
     - 78.2%
   * - Wire
     - 2,597 mm, 403,784 vias
   * - Power on the workload at tt
     - 108.4 mW (macros 65.8, clock 10.3, sequential 24.2, combinational 8.0)
   * - Static IR drop
     - VDD 0.041% (0.738 mV), VSS 0.041% (0.729 mV)

Function
--------

The bench passed its twelve runs on the RTL (2.0 samples a cycle, none lost,
175 cycles of drain), and on the synthesized and final netlists from three
random starts and from all ones. Coverage was 100% of 824 lines and of 350
branches (843 and 360 before the assertions became concurrent ones). The
mutant check caught 29 of 30 (96.7%) and 17 of 20 in control logic (85%); the
four survivors are argued equivalent at the ports in ``doc/verification.rst``.
The final netlist was proved equal to the synthesized one, and to the RTL at
all 12,902 registers. In the first run three registers of
``u_predictor.b_residual`` had been compared only over random cycles.

Not checked
-----------

DRC density was not checked by the sign-off command, and the macros are black
boxes to DRC and LVS. The IR drop takes the block's met5 supply pins as ideal
sources, so the drop of the chip's grid above them comes on top. The activity
for power comes from a run without cell delays, so glitch power is left out.
