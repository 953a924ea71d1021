38 Release 1.6 on run 37's layout
=================================

``make signoff`` ran from a clean clone of commit 4619802, with an empty
build folder and an empty home, from 07:30 to 12:34 UTC on 2026-12-25. It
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

``make signoff`` exited with make's status 2, for one reason: a check of
C0 run to be seen failing did not fail.

.. code-block:: text

   paths: PASS, no hold repair cell on sample_bus
   make[2]: *** [flow/cmpr_c0.mk:150: c0-paths-mutant] Error 1

The mutant applied the one-cycle loops' rule (no hold repair cell) to the
sample bus, which carried hold cells at B0's budget on run 35's layout.
On run 37's layout it carries none (0 hold cells on 58 paths), so the
input was not bad and the check rightly passed. Commit 350b47d applies the
rule to the lane outputs instead, which carry 7 hold cells at B0's output
budget; it changes only that recipe, no input of any layout or check. With
make's ``-k``, the failed prerequisite also kept the recipe of
``c0-mutants`` from running the four-state mutant and the arrival mutants.
``make -k c0-mutants`` on 350b47d, in the same build and with the same
empty home, then exited 0 from 12:39 to 12:46 UTC: the path-class mutant
(``paths: ERROR lanes_out carries 7 hold repair cells``), the SRAM
estimate at 4 ns, skew and insertion, three scan faults, the floorplan
bounds and a die one unit off, the observation tap and A0's netlist, the
algorithm test on a faulty memory, self-test power below its figures and
on the grade, three spare faults, the four-state mutant, and the arrival
against a reference 0.5 ns later and earlier, each caught.

C0's own checks on this build (``make -k c0-checks`` inside ``make
signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result, each PASS
   * - insertion delay and skew at ss
     - 3.265 ns (limit 3.5 ns), skew 0.390 ns over 13,085 pins
   * - port registers' mean arrival against B0's 2.882, 1.603 and
       1.061 ns
     - 3.106 (+0.224), 1.713 (+0.110), 1.130 ns (+0.069); window 0.3 ns
   * - scan shift through the final netlist
     - 13,077 flops on 8 chains, 384 bits back after exactly each chain's
       length
   * - four-state run of C0's RTL, pin plan (B0's 86 pins)
     - PASS
   * - floorplan
     - 45.6% at the start, A0's die, 0 failed
   * - spares
     - 749 in 45 groups, 2,162 spare pins, 0 faults; every spare gate type
       within 199.0 um; spare flops 591.8 and 597.3 um from a slew buffer
       in the west gap (listed in the README, not judged by the report)
   * - SRAM estimate at the design's ratio 1.98
     - read +3.137 ns, write +6.297 ns; at 5.43 read +1.468 ns
   * - path classes
     - 0 hold cells on the one-cycle loops; coder to copy +0.392 ns,
       credit loop +5.957 ns, controller to macros +3.295 ns, compare to
       flags +1.801 ns
   * - observation of the macros' input cones
     - none unobserved on C0; the cones listed on A0
   * - algorithm test
     - 17 passed, 0 failed
   * - power and IR during the self-test
     - 87.73 mW, 0.052% on VDD, 0.050% on VSS

The hand-off timing of C0's committed constraints on its extracted ss
wires (``build/cmpr_c0/handoff/run/committed_slack.rpt``) gives setup
slack +3.680 ns on the sample bus, +3.741 ns on the credits and +3.288 ns
on the lanes, hold +0.796, +0.538 and +0.749 ns.

Every own check and check seen to fail of A0, A1, B0, the grade and the
derivative passed or failed as in release 1.5 (runs/33). The hand-off
views of the six levels were built and checked, each with 0 of 288
clock-to-lane comparisons out of corner order.

Byte for byte
-------------

A0, A1, B0, the grade and the derivative are those of release 1.5. A
separate clean clone of 46c68e0 (release 1.5) built ``make -k final a1 b0
grade-final d384-final`` with an empty home beside this run, and these 28
files of this run equal its files byte for byte (md5): A0's placed DEF,
final DEF, netlist and three SPEF files; A1's final, routed, edited and
spliced DEF, netlist and three SPEF files; B0's DEF and netlist; the
grade's placed DEF, final DEF, netlist and three SPEF files; the
derivative's placed DEF, final DEF, netlist and three SPEF files. C0's placed DEF
(5f95dd08...) and final DEF (07c76849...) equal those of run 37, so the C0
figures of runs/37 are those of this release.
The GDS files were not compared.

The clone had no lock folder beside it, so the lock check had nothing to
compare there; ``signoff lock`` on main passed, 0 of 9 locked files missing or changed.

A CI run of the README's test command on a clean clone of 4619802 (empty
home, ``sh .ci/run``), made before this run, exited 0 in 10 minutes 54
seconds. Commit 350b47d changes a mutant's recipe that CI does not run.
A CI run on a clean clone of 3586d08, which holds 350b47d and this
record, exited 0 in 17 minutes 52 seconds.
