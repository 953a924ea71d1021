19 Release 1.1 signed off
=========================

The specification's die-area bounds were derived again for release 1.1's
netlist and now run from 3,559,000 to 3,625,000 um2: 1.1's 474,196 um2 of
synthesized cells at 46% to 1.0's 486,991 um2 at 44.5%, each over the open
rows, with the area outside the rows that both outlines have. Release 1.1's
die of 3,578,900 um2 lies within them, so ``tb/pending`` is empty again and
``make signoff`` runs both levels under ``--release`` by default.

``make signoff`` ran from a clean clone of commit 461bb56, with an empty
build folder and an empty home, from 01:00 to 01:31 UTC on 24 December. It
built A0 from the RTL to GDS, ran its whole sign-off under ``--release``,
the own checks and the hand-off views, then made B0 from A0's final database
and ran its whole sign-off under ``--release``, its own checks, the checks
seen to fail and its hand-off views. The make exited 0.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=3.5788e+06 cell_area_um2=5.2451e+05 power_mw=78.994
            period_ns=12.5 setup_slack_ns=1.8721 hold_slack_ns=0.083583 ...
   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock: insertion max 3.487 ns at u_linestore.g_assembly[3].high_half[9]$_DFF_P_/CLK
   clock: skew 0.494 ns, mean arrival 3.164 ns over 12882 pins
   handoff: build/cmpr/handoff/manifest.txt lists 10 views
   PASS  frozen       5 of 5 items passed, 309 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=5.2479e+05 power_mw=79.16 setup_slack_ns=0.89937
            hold_slack_ns=0.083545 ... changed_instances_pct=0.10239
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   eco_check: changed 38, 0.108% of 35158 (limit 3.0%, 1054 instances)
   eco_check: clock network: 1462 cells, 1463 nets in the start; 0 changes
   budget: PASS, 67 ports at their B0 budgets
   b0 mutant clock_size: caught
   b0 mutant pin_place: caught
   b0 mutant a0_budgets: caught
   handoff: build/cmpr_b0/handoff/manifest.txt lists 10 views

The record check found every main figure of both levels within 2% of
``runs/signoff.csv`` (written by run 17), so the clean build gave the layouts
of run 17 (commit 50f6210). The scan shift through all eight chains, the
four-state run and the insertion check passed in the same make. The clone
had no lock folder beside it, so the lock check was not applicable there; it
passed in the working checkout (``LOCK PASS``).

Still open and argued at this release, as listed in the README: the B0 port
budgets held by the B0 constraints and ``make b0-budgets`` rather than the
sign-off's constraint check, the SRAM's typical-only views, IR drop from
ideal met5 pins, 13 ps of room under the insertion limit, scan capture
through the macros, and the four argued mutant survivors.
