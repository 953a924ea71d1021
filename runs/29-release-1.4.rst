29 Release 1.4
==============

``make signoff`` ran from a clean clone of commit b4a397a, with an empty
build folder and an empty home, from 07:34 to 09:14 UTC, and exited 0. It
built and signed off the four levels under ``--release``, each with the
record check against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed   (cmpr, cmpr_a1, cmpr_100)
   PASS  record       19 of 19 items passed   (cmpr_b0)

The clone had no lock folder beside it, so the lock check had nothing to
compare there; it passed (3 of 3 items) in the sign-offs of runs 26 and 28.
``cmpr_b0`` ran under its own limits alone.

Every own check of the four levels passed, and every check that is run to
be seen failing failed for its reason: A0's own checks, A1's checks (73
floorplan results as on A0's final layout, 0 failed; 14 of 14 flag mutants
killed; masks; spare lists), B0's checks and mutants, and the grade's
checks (insertion 3.304 ns and skew 0.340 ns; mean arrival +0.245, +0.114
and +0.068 ns from B0's; scan shift; four-state run; floorplan; spares;
SRAM estimate; pin plan; no hold cell on the one-cycle loops) and mutants.
The hand-off views of the four levels were built and checked.

A0, A1 and B0 are those of release 1.3. Their final DEF, netlist and SPEF
(and A0's placed DEF and synthesized netlist) equal those of the build that
release 1.3's records came from, byte for byte, and the grade's final DEF
equals that of run 28. The GDS files differ only in the time stamps of
their headers; A0's GDS was compared layer by layer with every drawn layer
held (``scripts/mask_compare.py``), and no layer differs.
