16 Release 1.0
==============

``make signoff`` ran from a clean clone of commit 9a56c4f, with an empty
build folder and an empty home, from 15:58 to 16:29 (31 minutes). It built A0
from the RTL to GDS, ran its whole sign-off under ``--release``, the own
checks and the hand-off views, then made B0 from A0's final database and ran
its whole sign-off under ``--release``, its own checks, the checks seen to
fail and its hand-off views. The make exited 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   fourstate: PASS
   scan: PASS
   clock: PASS
   handoff: build/cmpr/handoff/manifest.txt lists 10 views
   PASS  frozen       5 of 5 items passed, 262 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   eco_check: PASS
   clock: PASS
   b0 mutant clock_size: caught
   b0 mutant pin_place: caught
   handoff: build/cmpr_b0/handoff/manifest.txt lists 10 views

The record check found every main figure of both configurations within 2% of
``runs/signoff.csv`` (written by runs 12 and 14), so the layouts of the clean
build are those of the record. The synthesized netlist had the same SHA-256
(9db56d96...) as in run 12, after the assertion-only RTL changes of runs/15.

The clone had no lock folder beside it, so the lock check was not
applicable there. It passed in the working checkout (``make ci``). Still open
at the release: survivor 14 of the mutant draw (runs/15), the SRAM's
typical-only timing view, IR drop from ideal sources at the block's pins, and
the outline ratio of 1.339 against about 1.3.
