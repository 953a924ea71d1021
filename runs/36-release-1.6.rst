36 Release 1.6
==============

``make signoff`` ran from a clean clone of commit c813713, with an empty
build folder and an empty home, from 00:12 to 03:03 UTC on 2026-12-25. It
built and signed off the six levels under ``--release``, each with the
record check against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cmpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cmpr_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_384: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cmpr_c0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed   (cmpr, cmpr_a1, cmpr_100, cmpr_384, cmpr_c0)
   PASS  record       19 of 19 items passed   (cmpr_b0)

``make signoff`` exited with make's status 2, because two of C0's own
checks failed, and nothing else did:

.. code-block:: text

   make[2]: *** [flow/cmpr_c0.mk:64: c0-clock-skew] Error 2
     clock: ERROR insertion delay 4.027 ns is above 3.500 ns
   make[2]: *** [flow/cmpr_c0.mk:98: c0-arrival] Error 2
     clock: ERROR port mean arrival 3.618 ns is +0.736 ns from the reference 2.882 ns, outside the 0.300 ns window
     clock: ERROR port mean arrival 2.000 ns is +0.397 ns from the reference 1.603 ns, outside the 0.300 ns window

These are C0's clock targets of review row T5 (insertion at most 3.5 ns
and the port registers' mean arrival within 0.3 ns of B0's at ss, tt and
ff), missed on run 35's layout with the causes and trials in runs/35.
They are not signed off in release 1.6. They are listed in the README's
open items and not in a pending list: the sign-off keeps one list of open
items, the bench's locked ``tb/pending``, which takes only rows whose
reason starts with 'tool:', and it refuses a second list.

C0's other own checks passed: skew 0.510 ns (limit 0.6 ns); port mean at
ff +0.267 ns; scan shift of 13,077 flops on 8 chains, 384 bits back after
exactly each chain's length; the four-state run of C0's RTL; the floorplan
check with 0 failed (45.6% at the start, H1 49.4%, H2 49.2%, strip 47.2%,
north end 37.7%, A0's die to the database unit); spares (2,162 spare pins,
0 faults); the SRAM estimate; B0's 86 pins; no hold repair cell on the
one-cycle loops; every net of the macros' input cones observed on C0 and
all 328 pins listed on A0; the algorithm test (17 passed) and its
Python reference (signature 1000, 31 controller mutants differ); power
and IR during the self-test. Every check of C0 run to be seen failing
failed for its reason (path classes on the sample bus, the SRAM estimate
at 4 ns, skew and insertion below the measured figures, three scan
faults, floorplan bounds and a die one unit off, a tap moved back and
A0's netlist judged as observed, the algorithm test on a faulty memory,
self-test power below its figures and on the grade, three spare faults,
the four-state mutant, and the arrival check against a reference 0.5 ns
later and earlier). Every own check and check seen to fail of A0, A1, B0,
the grade and the derivative passed or failed as in release 1.5 (runs/33).
The hand-off views of the six levels were built and checked, each with 0
of 288 clock-to-lane comparisons out of corner order.

A0, A1, B0, the grade and the derivative are those of release 1.5: their
final DEF and netlist, the slow-corner SPEF of A0, the grade's three SPEF
files, the derivative's placed DEF and slow-corner SPEF, and B0's DEF and
netlist equal those of the build that release 1.5's records came from,
byte for byte. C0's synthesized netlist, placed DEF, final DEF, netlist and
three SPEF files equal those of run 35, byte for byte, so the C0 figures of
runs/35 are those of this release. The GDS files differ in the time stamps
of their headers; A0's GDS was compared with the working build's layer by
layer with every drawn layer held (``scripts/mask_compare.py``), and no
layer differs; the other levels' GDS were not compared so.

The clone had no lock folder beside it, so the lock check had nothing to
compare there; ``signoff lock`` on main passed, 0 of 9 locked files
missing or changed.

A CI run of the README's test command on a clean clone of c813713 (empty
home, ``sh .ci/run``) beside this run exited 0 in 11 minutes 18 seconds.
