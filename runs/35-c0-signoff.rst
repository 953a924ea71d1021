35 Stepping C0: routing and sign-off
=====================================

The layout of runs/34, trial e, was taken through the clock tree, global
and detailed routing, fill and GDS (``make c0-gds``) from commit 80e68b9.
The whole sign-off ran with the record (``make c0-signoff-full
C0_SIGNOFF_FLAGS=--record``) and gave::

    SIGNOFF PASS cmpr_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record had no earlier ``cmpr_c0`` rows, so this run wrote them
(``runs/signoff.csv``). The lock check compared 9 of 9 locked files. The
bench, coverage and mutant checks in it are those of the patches of
commits 7635e08 and 955a1ff (doc/verification.rst, Stepping C0).

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
     - Global route
   * - after the tree (flow, estimated wires)
     - +2.303 ns
     - +0.102 ns
     -
   * - global route, after the repairs
     - +1.078 ns
     - +0.102 ns
     - 932 gcell edges over the router's reserve, met1, by at most 2 tracks
   * - detailed route
     - +1.434 ns
     - +0.085 ns
     - 0 router markers, 0 antenna faults
   * - final, extracted (flow)
     - +1.424 ns
     - +0.092 ns
     -
   * - sign-off
     - +1.585 ns
     - +0.083 ns
     - 0 DRC markers, LVS clean, 0 antenna faults

The worst setup path at sign-off runs from a request address register to
an observation flop of ``u_sram[5]``, which is timed in the function like
every other flop. The global route's overflow over the reserve is listed
open: a trial without the observation steps (no hold of the taps, no move)
was 640 edges over, so most of it comes with the wrappers' new logic in H2
beside the macro pins.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (this run)
     - B0 on A1 (run 24)
   * - power on the workload at tt
     - 81.41 mW (SRAM 50.95, sequential 13.28, clock 8.68, combinational
       8.50)
     - 79.84 mW
   * - static IR drop
     - 0.032% (VDD), 0.031% (VSS)
     - 0.032%
   * - clock skew, port register skew at ss
     - 0.487 ns, 0.193 ns
     - 0.390 ns
   * - clock pin slew at tt
     - 143.4 ps (limit 150)
     - 127.8 ps
   * - port registers' mean arrival at ss, tt, ff
     - 3.644, 2.033, 1.346 ns
     - 2.882, 1.603, 1.061 ns
   * - scan shift setup at ss
     - +21.987 ns
     - +22.184 ns
   * - cells, placed cell area
     - 30,754 synthesized, 37,620 placed, 547,550 um2
     - 
   * - equivalence
     - 13,011 registers and 472 macro inputs proved against synthesis
     -

Clock tree
----------

The tree misses two of C0's own targets. Its insertion delay reaches 4.027
ns at ss (limit 3.5 ns, at ``u_sram[5]``'s clk0; A0: 3.078 ns) and the port
registers' mean arrival is 0.762 ns after B0's at ss and 0.430 ns at tt
(window 0.3 ns, review row T5). The skew, 0.487 ns, is within 0.6 ns. The
tree is built with A0's settings, yet every unit's registers sit one to two
levels deeper than in the grade (path depth 10 to 14 against 9 to 12, 1,549
clock buffers), and the builder's estimate at the tree stage is already
3.067 to 3.190 ns (grade: 2.654 to 2.795 ns). Three changes were tried on
the tree stage alone and changed nothing, to the picosecond: no skew on
purpose (``-may_skew 0 -useful_skew 0``), a skew bound of 0.45 ns in place
of 0.3 ns, and a tree slew aim of 0.4 ns in place of 0.3 ns. A trial
without the observation steps gave 2.767 to 3.018 ns at the tree stage, so
holding the pins' nets and the taps from the placement's repairs costs
about 0.2 ns there. A layout that held the taps alone and left the pins'
nets free gave 2.859 to 2.985 ns at the tree stage, and on its final
layout 3.882 ns of insertion delay with the port registers' mean at 3.675
ns at ss (+0.793 ns against B0's), so it was not kept either. From the
tree stage to the final layout C0's insertion delay grows by 0.5 to 0.9 ns,
where A0's grew by 0.3 to 0.45 ns; the cause of that growth is not found
yet, and these two targets stay open in the README.

Own checks
----------

Run on the final layout of this run (``make c0-checks`` target by target,
and the checks seen to fail target by target as ``make c0-mutants`` lists
them, but for the four-state and arrival mutants, which were not run here):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``c0-fpcheck``)
     - PASS: A0's die to the database unit, 45.6% at the start, every
       region within its limit, 13,077 scan flops on 8 chains
   * - observation (``c0-observe``, ``c0-observe-a0``)
     - PASS: 600 nets in the macros' input cones, none unobserved on C0;
       on A0's final netlist 708 of 729 unobserved, all 328 select, write,
       address and data pins listed
   * - insertion and skew (``c0-clock-skew``)
     - FAIL: 4.027 ns (limit 3.5 ns), skew 0.510 ns
   * - port registers' arrival against B0's (``c0-arrival``)
     - FAIL: 3.618 ns (+0.736) at ss, 2.000 ns (+0.397) at tt; PASS at ff,
       1.328 ns (+0.267)
   * - SRAM estimate (``c0-sram``)
     - PASS at the design's ratio 1.98: read +2.858 ns, write +6.281 ns,
       clk0 high, low and period +4.030, +4.433 and +8.627 ns; at the
       library's worst ratio 5.43 read +1.273 ns and clk0 +0.656, +1.059
       and +1.879 ns (reported, not judged)
   * - path classes (``c0-paths``)
     - no hold cell on the fill-level or credit loops; credit loop +5.905
       ns, fill level +4.743 ns, SRAM read +3.235 ns, request to copy +1.751
       ns, controller to the request registers +2.678 ns, compare to the
       flags +1.875 ns
   * - spares (``c0-spare-report``)
     - PASS: 45 groups, 749 spares fixed, gates within 199.0 um, flops
       within 231.6 um but for the west gap's tie cells
   * - pins (``c0-pins``)
     - PASS: B0's 86 pins
   * - scan shift (``c0-scan-shift-final``)
     - PASS: 13,077 flops on 8 chains, the observation flops and the test
       bit included
   * - four-state reset run of C0's RTL (``c0-fourstate``)
     - PASS
   * - algorithm test (``c0-memtest``)
     - PASS: 17 cases
   * - self-test power and IR (``c0-selftest-power``)
     - PASS: 87.84 mW at tt (SRAM 17.82 by Liberty and 8 x 6 mW, clock
       7.17, sequential 8.80, combinational 6.06), IR drop 0.052% (VDD)
       and 0.050% (VSS)
   * - hand-off views (``handoff-c0``)
     - built and checked: LEF, a timing model per corner, netlist, SPEF,
       SDC and GDS
   * - checks seen to fail
     - paths on the sample bus, SRAM at 4 ns, skew below its figures, three
       scan faults, floorplan bounds and a die one unit off, an observation
       tap moved back and A0's netlist judged as observed, the algorithm
       test on a faulty memory, self-test power and IR below their figures
       and on the grade, three spare faults: each caught

The path to one register of lane 0's chain of channel 1 shows where the
time goes. Its clock gate is reached 2.358 ns after the port at ss (A0:
1.758 ns), and the five stages under the gate take 1.164 ns (A0: four
stages, 0.791 ns). The tree's first level, ``clkbuf_1_0_0_clk``, sits at
(1,467, 1,482) um, 380 um north of the clock pin at y 1,106 um, and its
second at (1,103, 1,640) um in H2, so the root net is 0.124 pF (A0: 0.062
pF, with the first level beside the pin) and the trunk runs north before it
turns south; every stage after it sees a slower input slew. Why the builder
puts the first level there is the lead for the next trial.


Further trials on the tree stage
--------------------------------

The lead above was followed on the placed database of this layout (commit
80e68b9's flow), each trial a copy of ``flow/cts.tcl`` with one change, run
through the tree stage at 4 threads and, where it built, through global
routing. The builder's estimate at the tree stage and the registers' mean
arrival that the stage prints (``cts: mean register clock arrival``) are
compared with this layout's 3.067 to 3.190 ns and 3.272 ns.

Where the time goes. With the placement's parasitics at ss, the earliest
clock gate of each unit is reached 0.66 to 0.88 ns later than in A0 (the
coders' gates at 1.812 ns against 1.153 ns, the predictor's at 2.493 ns
against 1.611 ns), and the builder reports the gates' own branches as deep
as A0's (a gate reached 1,694 ps before its last register; A0: 1,660 ps).
The path to lane 0's coder gates runs from the root inverter to the first
level 380 um north, back south through two more levels and a leaf buffer,
five stages and 1.64 ns; in A0 the path to lane 1's coder gates takes four
stages and 1.04 ns, with the first level beside the pin. The builder puts
its first level midway between its two children, and in C0 the north child
sits in H2 at x 1,103 um, because the north half of the tree reaches west
along H2 to x 534 um.

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage estimate
     - mean arrival
     - result
   * - ``-apply_ndr half`` in place of ``root_only``
     - 3.067 to 3.190 ns
     - 3.272 ns
     - the same tree to the picosecond: no net took the rule
   * - gates not kept (sized and moved by the builder) and
       ``-clone_clock_gates``
     - 2.720 to 2.867 ns, path depth 9 to 12
     - 2.936 ns
     - the builder moved the coders' gates toward their registers (lane
       0's mean x from 1,324 to 973 um, lane 1's from 158 to 473 um in H2),
       copied eight line store gates and sized 95 gates down to
       sdlclkp_1; the gates' branches fell to 1,384 ps, but the first
       global route failed (GRT-0116): 6,114 tracks over 115% against
       5,358, the worst near (566, 1,642) um in H2
   * - as above, every gate locked in place
     - 2.896 to 3.010 ns
     - 3.101 ns
     - no copies; the locked, resized gates overlapped their neighbours
       and the stage stopped at its placement check
   * - as above, lane 1's gates locked in H2, the others free
     - 2.915 to 3.064 ns
     - 3.140 ns
     - eight copies; the stage stopped at its placement check as above
   * - a trunk by hand: a root buffer at the pin and one buffer for each
       half of the clock pins, north and south of the pin's height, at
       (1,400, 1,400) and (1,400, 800) um, the builder run on the two
       halves' nets (``-clk_nets``)
     - 3.56 to 6.14 ns, skew 0.94 and 1.26 ns
     - not read
     - the builder leaves the nets behind the clock gates unbuilt when it
       is given nets, so the gated registers had slews up to 5.3 ns; the
       way does not serve this design
   * - lane 1's 35 coder and queue clock gates moved to their places in
       A0's layout, at H2's east end, before the tree (nothing else
       changed)
     - 2.762 to 2.940 ns, path depth 8 to 12
     - 2.986 ns
     - the tree's first level moved to (1,467, 971) um, 135 um south of
       the pin, and its north child to (1,469, 1,466) um beside the
       strip; the gates' enable and scan nets now cross H2, and the first
       global route failed there (GRT-0116, 11,296 tracks over 115%; 1,373
       nets cross the box from (932, 1,525) to (1,634, 1,870) um, which
       has 1,578 tracks)

Where lane 1's gates sit. The last trial shows the cause of most of the
departure. In A0's placement lane 1's queue (320 cells of
``u_rice1.g_queue``) and its 35 clock gates lie at H2's east end, by the
strip (queue centre (1,329, 1,671) um, gates x 1,213 to 1,370 um). In C0's
placement the same cells lie at H2's west end, 1,400 um from the clock pin
(queue centre (107, 1,633) um, gates x 62 to 246 um; channel 15's gate
stays in the strip's north end), while the other units' gates sit where
A0's do. The tree must reach those gates through H2 from the east, which
pulls its north half west and its first level north, and everything else
is padded to that branch. Why the placer put the queue there is not
proven: the east end of H2 is where lane 1's chain of channel 15 now meets
the strip's north end (review row T4), and it is the area that the global
router finds fullest. Closing the two targets would need a region
allocation that leaves lane 1's queue and gates room at H2's east end,
which is a change of the floorplan and a new layout, not tried here.

None of these reaches the estimate that the targets need: with C0's growth
of about 0.45 ns in mean arrival from the tree stage to the final layout,
an insertion delay of 3.5 ns asks for a mean of about 2.75 ns at the tree
stage, and the port window for about 2.83 ns. The two that come nearest,
the gates moved by the builder (2.936 ns) and lane 1's gates at A0's
places (2.986 ns), both add wires across H2 as it is now allocated, and
their global routes fail. The two targets therefore stay missed on this
layout, and release 1.6 goes on without them; the lead for the next layout
is the placement of lane 1's queue and gates above.
