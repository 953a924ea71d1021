33 Release 1.5
==============

``make signoff`` ran from a clean clone of commit 46c68e0, with an empty
build folder and an empty home, from 16:09 to 18:17 UTC, and exited 0. It
built and signed off the five levels under ``--release``, each with the
record check against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_384: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed   (cmpr, cmpr_a1, cmpr_100, cmpr_384)
   PASS  record       19 of 19 items passed   (cmpr_b0)

The clone had no lock folder beside it, so the lock check had nothing to
compare there; it passed (3 of 3 items) in the derivative's sign-offs of
runs 31 and 32 in the working build.

Every own check of the five levels passed, and every check that is run to
be seen failing failed for its reason: A0's own checks, A1's checks and
flag mutants, B0's checks and mutants, the grade's checks and mutants, and
the derivative's checks (insertion 3.147 ns and skew 0.390 ns; scan shift
of 12,953 flops; four-state run; floorplan at 44.6% with 0 failed; spares
within 201.6 um; SRAM estimate; no hold cell on the one-cycle loops) and
mutants (path classes on the credit inputs, SRAM estimate at 1.6 ns, skew
bound below the measured skew, scan chain cut, skipped and lengthened,
floorplan bounds of 47% to 48%, spare lists, four-state mutant). The
hand-off views of the five levels were built and checked, each with 0 of
288 clock-to-lane arcs out of corner order.

A0, A1 and B0 are those of release 1.3 and 1.4: their final DEF, netlist
and SPEF (and A0's placed DEF, synthesized netlist and final database, and
A1's final database) equal those of the build that release 1.4's records
came from, byte for byte. The GDS files differ in the time stamps of their
headers; A0's, A1's and B0's GDS were compared with release 1.4's clean
build (runs/29) layer by layer with every drawn layer held
(``scripts/mask_compare.py``), and no layer differs. The grade's final DEF,
netlist and SPEF equal those of run 28 (release 1.4's clean build). The
derivative's placed and final DEF, netlist and slow-corner SPEF equal those
of run 32, byte for byte.

A CI run of the README's test command on a clean clone of 46c68e0 (empty
home, ``sh .ci/run``) beside this run exited 0 in about nine minutes; its
A0 placed DEF equals release 1.4's and its derivative placed DEF equals
run 32's.
