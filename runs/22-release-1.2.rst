22 Release 1.2
==============

``make signoff`` ran from a clean clone of commit fcd85bf, with an empty
build folder and an empty home, from 02:26 to 02:58 UTC on 24 December. It
built A0 from the RTL to GDS with the spare cells, ran its whole sign-off
under ``--release``, the own checks (the spare report among them) and the
hand-off views, then made B0 from A0's final database and ran its whole
sign-off under ``--release``, its own checks, the checks seen to fail and
its hand-off views. The make exited 0.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=3.6053e+06 cell_area_um2=5.3009e+05 power_mw=79.646
            period_ns=12.5 setup_slack_ns=1.7611 hold_slack_ns=0.088926 ...
   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   fourstate: PASS
   scan: trace PASS, 12948 flops on 8 chains
   scan: shift PASS
   clock: insertion max 3.078 ns at u_linestore.u_sram[0].u_wrapper.u_macro/clk0
   clock: skew 0.390 ns, mean arrival 2.862 ns over 12956 pins
   spares: 749 spares in 45 groups, 749 in 45 groups expected, 0 missing
   spares: PASS
   handoff: build/cmpr/handoff/manifest.txt lists 10 views
   PASS  frozen       5 of 5 items passed, 183 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=5.3036e+05 power_mw=79.813 setup_slack_ns=0.87789
            hold_slack_ns=0.08903 ... changed_instances_pct=0.10156
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   eco_check: changed 38, 0.107% of 35446 (limit 3.0%, 1063 instances)
   eco_check: clock network: 1636 cells, 1637 nets in the start; 0 changes
   budget: PASS, 67 ports at their B0 budgets
   b0 mutant clock_size: caught
   b0 mutant pin_place: caught
   b0 mutant a0_budgets: caught
   handoff: build/cmpr_b0/handoff/manifest.txt lists 10 views

The record check found every main figure of both levels within 2% of
``runs/signoff.csv`` (written by run 20), and every figure above equals run
20's, so the clean build gave the layouts of run 20 (flow of commit
901e4a1). The clone had no lock folder beside it, so the lock check was not
applicable there; it passed in the working checkout (run 20, ``LOCK PASS``).

``make own-mutants handoff-mutants`` ran next in the same clone, on its
layout, from 02:58 to 03:04 UTC, and exited 0: every check failed on its bad
input.

.. code-block:: text

   invariants: PASS, every assertion fired on its patch
   survivor: NOT EQUIVALENT, the change can be seen at the outputs of cmpr_rice_cone
   spares: mutant removed caught
   spares: mutant connected caught
   spares: mutant movable caught
   fourstate: mutant caught
   scan: mutant caught by the trace and the shift
   scan: mutant caught by the trace
   scan: mutant caught by the shift
   handoff mutant size: caught
   handoff mutant raw_abstract: caught
   handoff mutant corners: caught
   handoff mutant lane_budget: caught

``make metal metal-gds metal-signoff`` then ran the rehearsal of run 21 in
the same clone, from 03:04 to 03:17 UTC, exit 0. It made the same six edits
on the same spares and nets, and the sign-off's frozen, routing, antenna,
drc, lvs, equiv and slack checks passed (setup +1.765 ns at ss, hold
+0.089 ns at ff), as in run 21.
