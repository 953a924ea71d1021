15 Checks for the mutant survivors
==================================

The sign-off's mutant draw leaves survivors 14, 92, 95 and 104, which were
argued equivalent at the ports with no check behind the argument. Three of the
arguments rest on a property of the schedule, and these are now assertions at
the end of ``cmpr_framer`` and ``cmpr_rice`` (``a_trailer_held``,
``a_emit_reloaded``, ``a_channel0_single``). This is the second change to
``rtl/`` after the RTL freeze. It adds assertions only, like 3b65a92, and no
logic: the synthesized netlist is the one of run 12.

.. code-block:: text

   signoff run signoff/cmpr.toml --only bench,mutants,coverage --out build/signoff/inv-check -j 4
   PASS  bench        15 of 15 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 311 s
         note: survivor 14 (all): rtl/cmpr_rice.sv:283: u_rice0.group_sum[2] stuck at 1 ...
         note: survivor 92 (control): rtl/cmpr_framer.sv:57: u_ingress.fire_end stuck at 1 ...
         note: survivor 95 (control): rtl/cmpr_rice.sv:366: 'emit_count != 4'd0' stuck at 1 ...
         note: survivor 104 (control): rtl/cmpr_rice.sv:145: u_rice0.pop[0] stuck at 1 ...

The first form of ``a_trailer_held`` compared the stored and the incoming
count only in the cycle that takes the trailer. Survivor 92 stores the count
of the cycle before that, so the argument also needs the incoming count to be
unchanged in that last step. The assertion now checks ``$stable(in_beats)``
there too. ``count_restored.patch`` changes the incoming count for exactly
that cycle: the first form passed the workload run on it, and the second
fails it.

The draw and its survivors are unchanged, as expected for equivalent
mutants, since the sign-off's mutant runs leave assertions out. ``make bench-sim`` passed all twelve runs in four states.
``make invariant-mutants`` applied one patch at a time to a copy of the RTL
and ran the workload in the simulator:

.. code-block:: text

   invariants: trailer_moved fires a_trailer_held (exit 1)
          Time: 79068750  Scope: cmpr_tb.dut.u_framer.a_trailer_held
   invariants: count_restored fires a_trailer_held (exit 1)
          Time: 79068750  Scope: cmpr_tb.dut.u_framer.a_trailer_held
   invariants: emit_restart fires a_emit_reloaded (exit 1)
          Time: 2143750  Scope: cmpr_tb.dut.u_rice0.a_emit_reloaded
   invariants: channel0_late fires a_channel0_single (exit 1)
          Time: 4106250  Scope: cmpr_tb.dut.u_rice0.a_channel0_single

Survivor 14 against the equivalence checker
-------------------------------------------

``tools/survivor_proof.sh`` compares a unit from the same reset (mode
``reset``, registers free), the reference of the RTL against the synthesized
copy with the change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Verdict
   * - ``cmpr`` with the change in ``u_rice0`` only
     - survivor 14
     - no answer: no relation between the registers found in 803 s of 900
   * - ``cmpr_rice``, inputs free
     - survivor 14
     - not equivalent: ``item_bits[11]`` differs at frame 2,820, through the
       k = 8 sum, on positions past the block
   * - ``cmpr_rice_bounded``, positions below ``RICE_BLOCK``
     - survivor 14
     - no answer: no run that parts the designs, and no relation found in
       744 s of 900
   * - ``cmpr_rice_bounded``
     - ``k8_total_less.patch``, the sum 4 lower
     - not equivalent: ``item_bits[12]`` differs

The difference on the bare coder needs positions past the block, which make
the block's length exceed ``RICE_BLOCK``; the design's own ``a_position``
rules them out at the coder's input in every bench run. Within the bounded
positions the checker found no run that parts the two designs, but it did not
prove them equal either, because the k = 8 sum registers really do hold
different values and the reason they never matter (the k = 7 sum is never
above the k = 8 sum when both fit) is a relation between registers that it
did not find. A second run with a budget of 3,000 s ended the same way after
2,048 s (no relation between the registers found). An undecided proof is no
pass, so survivor 14 stays open.
