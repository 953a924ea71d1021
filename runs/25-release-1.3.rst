25 Release 1.3
==============

``make signoff`` ran from a clean clone of commit 08398e4, with an empty
build folder and an empty home, from 04:50 to 05:58 UTC on 24 December. It
built A0 from the RTL to GDS, ran its whole sign-off under ``--release``,
its own checks and hand-off views, then made A1 (the patched copy, its
netlist, the metal-only stage with ``eco/a1/edits.tcl`` and the GDS) with
its whole sign-off, own checks, mutants, checks seen to fail and hand-off
views, then B0 on A1 with the same. The make exited 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=79.646 period_ns=12.5 setup_slack_ns=1.7611 hold_slack_ns=0.088926 ...
   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   metal: call 1, 0 router markers and 5 at the cut ends of held wires, at 6 s
   splice: 35867 nets as the start has them
   splice: 38 nets spliced into build/cmpr_a1/final/spliced.def
   metal: 0 router markers, 0 antenna violations, 0 wiring faults
   PASS  frozen       9 of 9 items passed, 229 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=79.665 period_ns=12.5 setup_slack_ns=1.6277 hold_slack_ns=0.089007 ...
   SIGNOFF PASS cmpr_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   a1-fpcheck: PASS, 73 results as on A0's final layout, 1 of them failed there too
   masks: mcon   67/44  changed        78 shapes        2.254 um2
   masks: met3   70/20  changed       147 shapes      499.001 um2
   masks: met4   71/20  same            0 shapes        0.000 um2
   masks: PASS
   a1-mutants: 14 of 14 killed, 0 survived, 0 not made
   spares: A1 mutant extra caught
   spares: A1 mutant missing caught
   masks: mutant caught
   PASS  frozen       5 of 5 items passed, 336 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=79.837 setup_slack_ns=0.87766 hold_slack_ns=0.089048 ...
            changed_instances_pct=0.10438
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   eco_check: changed 39, 0.110% of 35446 (limit 3.0%, 1063 instances)
   eco_check: clock network: 1636 cells, 1637 nets in the start; 0 changes
   budget: PASS, 67 ports at their B0 budgets
   b0-fpcheck: PASS, 71 results as on A0's final layout, the pin line aside
   b0 mutant clock_size: caught
   b0 mutant pin_place: caught
   b0 mutant a0_budgets: caught
   handoff: build/cmpr_b0/handoff/manifest.txt lists 10 views

Every own check of A0 (four-state run, scan shift, insertion 3.078 ns and
skew 0.390 ns, spare report), of A1 (scan shift, four-state run of its RTL,
insertion 3.079 ns and skew 0.390 ns, spare report with 17 used, floorplan
check, masks) and of B0 (change count against A1 and against A0, insertion,
budgets, scan shift, floorplan check) passed, and each level's hand-off
views were built. The record check found every main figure of the three
levels within 2% of ``runs/signoff.csv`` (A0 from run 20, A1 and B0 from
runs 23 and 24). The clean build's A0 DEF and A1 DEF and netlist equal those
of runs 20 and 23 byte for byte. The clone had no lock folder beside it, so
the lock check was not applicable there; it passed in the working checkout
(``LOCK PASS``).

CI's entry point (``sh .ci/run`` with an empty environment, on a clean clone
of 08398e4) ran from 04:50 to 04:55 UTC beside this run and exited 0, with
the design and bench checks on A1's patched copy among its steps.

``make own-mutants handoff-mutants`` ran afterwards in the working checkout,
whose A0 layout equals the clean build's, and exited 0: every check failed on
its bad input, the spare check with its new options among them. The flop
rehearsal (``make metal metal-gds metal-signoff``) was not run in the clone;
it ran in the working checkout on the same stage (runs/23).
