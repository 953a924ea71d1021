18 Release 1.1
==============

``make signoff`` ran from a clean clone of commit 1819636, with an empty
build folder and an empty home, from 23:54 UTC on 23 December to 00:25 UTC on 24 December (31 minutes). It built A0 from the
RTL to GDS, ran its whole sign-off, the own checks and the hand-off views,
then made B0 from A0's final database and ran its whole sign-off, its own
checks, the checks seen to fail and its hand-off views. The make exited
0. Both sign-offs ran without ``--release``, which refuses the open die
area item. An earlier clean run of the same commit, from 22:20 to 22:53 UTC
on 23 December, also exited 0; its log was lost when the machine was shut
down, so this record is of the repeat.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=3.5788e+06 cell_area_um2=5.2451e+05 power_mw=78.994
            period_ns=12.5 setup_slack_ns=1.8721 hold_slack_ns=0.083583 ...
   SIGNOFF OPEN cmpr (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   fourstate: PASS
   scan: trace PASS, 12874 flops on 8 chains
   scan: shift PASS
   clock: insertion max 3.487 ns at u_linestore.g_assembly[3].high_half[9]$_DFF_P_/CLK
   clock: skew 0.494 ns, mean arrival 3.164 ns over 12882 pins
   clock: PASS
   handoff: build/cmpr/handoff/manifest.txt lists 10 views
   PASS  frozen       5 of 5 items passed, 211 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=5.2479e+05 power_mw=79.16 setup_slack_ns=0.89937
            hold_slack_ns=0.083545 ... changed_instances_pct=0.10239
   SIGNOFF OPEN cmpr_b0 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   eco_check: changed 38, 0.108% of 35158 (limit 3.0%, 1054 instances)
   eco_check: clock network: 1462 cells, 1463 nets in the start; 0 changes
   eco_check: PASS
   budget: PASS, 67 ports at their B0 budgets
   b0 mutant clock_size: caught
   b0 mutant pin_place: caught
   b0 mutant a0_budgets: caught
   handoff: build/cmpr_b0/handoff/manifest.txt lists 10 views

The goals check of both listed the one open item:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s   (A0; B0: 4 of 5)
           fail die_area_um2/min: 3.5788e+06 (at least 3.59e+06) [open: ...]

The record check found every main figure of both configurations within 2%
of ``runs/signoff.csv`` (written by run 17), so the layouts of the clean
build are those of the record: the same setup and hold slack, power and
cell area, and ``make clock-skew`` gave the same 3.487 ns and 0.494 ns.

The clone had no lock folder beside it, so the lock check was not
applicable there. It passed in the working checkout. ``make own-mutants``
and ``make handoff-mutants`` ran next in the same clone, on its layout,
from 00:25 to 00:31 UTC: each check failed on its bad input and the make exited 0.

.. code-block:: text

   invariants: PASS, every assertion fired on its patch
   fourstate: mutant caught
   survivor: NOT EQUIVALENT, the change can be seen at the outputs of cmpr_rice_cone
   scan: mutant caught by the trace and the shift
   handoff mutant size: caught
   handoff mutant raw_abstract: caught
   handoff mutant corners: caught
   handoff mutant lane_budget: caught

Not signed off: A0 and B0 end SIGNOFF OPEN on the die area goal alone
(3,578,900 um2 against 3,590,000 um2, ``tb/pending``). Still open at the
release: the B0 port budgets outside the sign-off's constraint check (held
by ``make b0-budgets``), the SRAM's typical-only timing view, IR drop from
ideal sources at the block's pins, the outline ratio of 1.350 against about
1.3, the insertion delay's 13 ps to its limit, and scan capture through the
macros.
