37 C0: region trials, and clock gates at their registers
========================================================

Run 35's layout of stepping C0 missed two of its own clock targets (review
row T5): the insertion delay reached 4.027 ns at ss against 3.5 ns, and the
port registers' mean arrival lay +0.736, +0.397 and +0.267 ns after B0's at
ss, tt and ff against a 0.3 ns window. The cause found there: C0's placement
puts lane 1's queue and its 35 clock gates at H2's west end, 1,400 um from
the clock pin, and the tree is padded to the branch that reaches them.

Two ways were followed from run 35's synthesis (commit 52aec54's flow, no
change of RTL, constraints or synthesis). All trials ran through the tree
stage at 4 threads and, where stated, through the first global route (8
threads), with the tree stage's own figure (``cts: mean register clock
arrival``) as the first measure; run 35's layout gives 3.272 ns there and
A0's 2.619 ns.

1. A region allocation that keeps lane 1's coder at H2's east end, as A0's
   placement has it (commit bba8c10, ``flow/cmpr_c0/trial_h2_east.tcl``).
   The tree stage came down to 2.58 to 2.98 ns, but no trial passed the
   first global route, and the cut between the two parts of H2 is the
   cause (below). Not taken.
2. Run 35's placement as it stands, with each clock gate of registers moved
   to the centre of the clock pins that it drives before the tree is built
   (commit 4900bb4, ``clock_gates_at_loads`` in ``flow/cmpr_c0/config.tcl``).
   The tree stage reads 2.685 ns, the routed layout meets both targets, and
   this is C0's new layout.

Region trials
-------------

The floorplan gained three settings, all unset for every level as
committed, so that A0's and C0's placed DEFs rebuild byte for byte (checked
on a clean clone of bba8c10): ``h2_east_length`` makes H2's east end, that
far from the strip, a region of its own; ``region_follow_units`` lets the
gates that synthesis left at a unit's own level (``u_rice1._*``, about
5,070 of them) join the region where most of their fenced neighbours are,
over nets of up to 16 pins; ``h2_pin_end_length`` thins H2's cells east of
the column gap as H1's are. The floorplan check counts a following gate as
inside any of its listed regions; with the list cut to H2 alone it failed
(``units u_rice1._*: 34.9% of 5051 cells in h2``).

.. list-table::
   :header-rows: 1

   * - H2's east end holds
     - regions at the start (H2 / east end)
     - tree stage
     - first global route
   * - lane 1's coder but its channels' chains, the copy register and its
       gate; 366 um
     - 49.3% / 49.4%
     - builder's estimate 2.787 to 2.905 ns
     - fails: 11,360 tracks over 115%, 1,469 gcell edges short, worst
       at (1,090, 1,766) um on the regions' border
   * - as above, with the channels' clock gates
     - 49.0% / 50.0%
     - 2.595 to 2.769 ns
     - fails: 7,748 tracks, 503 edges short, on the border
   * - as above, with line store read group 1
     - 48.4% / 51.6% (over)
     - 3.008 to 3.103 ns
     - fails: 8,754 tracks, 736 edges short
   * - the second row, cells thinned to 40% over 120 um west of the border
     - 49.0% / 50.1% (over)
     - 2.983 ns
     - fails: 6,696 tracks, 124 edges short, at the thinned band's edges
   * - the same east end nested inside a whole-H2 region
     - 49.1% / 85.9%
     - not run
     - the placer fills each region on its own, so the east end was
       filled twice; not usable
   * - as the second row, the copy register and its gate too; 455 um
     - 49.2% / 49.5%, 0 placement overflow
     - 2.908 ns
     - fails: 6,865 tracks, 92 edges short, worst at (897, 1,753) um by
       the east macros' data pins
   * - only the queue and the channels' gates; 125 um
     - 48.9% / 54.0% (over)
     - not run
     - the placer took the coder's sums and emit registers to H2's west
       end (``group_sum`` at x 133 um); not usable
   * - the 455 um row, H2 thinned to 40% over 230 um east of the column gap
       (``trial_h2_east.tcl``)
     - 49.3% / 49.3%, 0 placement overflow
     - 2.829 ns
     - fails: 4,510 tracks, 0 edges short; 1,047 nets cross the edge of
       the area from (773, 1,525) to (1,634, 2,206) um, which has 1,225
       tracks
   * - the 455 um row with the east macros' line store units (wrappers 5
       and 7, request registers 4 to 7, region and read group 1); 495 um
     - 48.1% / 51.3% (over)
     - 2.926 ns
     - fails: 2,820 tracks, 0 edges short; 1,069 nets against 1,197
       tracks
   * - as above at 512 um
     - 49.1% / 49.7%
     - 2.808 ns
     - fails: 5,695 tracks, 242 edges short
   * - as above, H2 thinned to 40% over 190 um east of the column gap
     - 49.1% / 49.7%
     - 2.848 ns
     - fails: 6,312 tracks, 149 edges short
   * - as above at 512 um unthinned, with the gates allowed into the
       strip's north end
     - 48.4% / 49.9%, north end 38.5%
     - 2.857 ns
     - fails: 20,723 tracks, 4,798 edges short
   * - the 495 um row with met1 and met2 kept at 5% and 0% for the
       detailed router (10% as committed)
     - as above
     - 2.926 ns
     - fails: 5,413 and 5,775 tracks, 100 and 175 edges short

Why they fail. Each output bit of the copy register reads eleven residual
bits of each of lane 1's sixteen channels (the synthesized cone of
``copy_data[0]`` holds 218 gates), and the placer puts that selection among
the channels' chains. Channel 15's chain stands in the strip's north end
(review row T4), so its 200 outputs run through H2's east end to the
selection. With the coder's back end fenced at the east end, the border
between the two parts of H2 carries those 200 nets, the copy register's
100, the selection's controls, the line store's traffic between the west
and east macros, and the gates that the vote splits between the regions:
1,032 to 1,114 nets across the edge of the area east of x 773 um (or
932 um), against 1,168 to 1,322 tracks. In run 35's placement the back end lies at the west
end and the channels toward the east, beside channel 15's chain, so those
200 nets stay short and the route passes; the price is the back end's clock
gates at the west end. The region allocation therefore trades the tree's
delay for the route, and no trial found room for both.

The tree builder's figure moved by up to 0.4 ns between trials that differ
little: on the thinned band's placement (fourth row) the sink cluster sizes 8, 10, 12, 14,
16 and 24 gave 2.772, 2.584, 2.615, 2.954, 2.845 and 2.892 ns (default
2.983 ns), and on the 455 um row's placement sizes 10 and 12 gave 2.790
and 3.357 ns; a diameter of 50 um gave 3.079 ns and buffer spacings of 120,
200 and 300 um 5.99, 4.77 and 4.16 ns. With lane 1's 16 channel gates moved to
x 1,200, 1,300 and 1,380 um on the 455 um row's placement the figure was 2.588, 3.298
and 2.685 ns. The builder places its first level between its two children,
and a small change of the sinks decides whether the first level stays at
the pin (2.588 ns: the first level at (1,455, 1,104) um) or moves 200 um
north (3.298 ns). None of these settings was taken.

Clock gates at their registers
------------------------------

On run 35's placement the clock gates sit where their enables and the
placer's wire length put them: lane 1's channel gates at H2's west end
(x 63 to 184 um) while their registers' mean x is 890 um, so each gate's
branch of the tree runs from the west end back across the channel, and the
tree reaches the gate only after crossing H2. A gate at the centre of its
clock pins spreads its branch half the registers' span each way, and the
root reaches it on the way. The change moves each gate there before the
tree is built and lets the detailed placer legalize it; the enables, one
net a gate, get longer.

.. list-table::
   :header-rows: 1

   * - gates moved before the tree (run 35's placement)
     - tree stage
     - routed layout at ss (own clock check)
   * - none (run 35)
     - 3.272 ns
     - insertion 4.027 ns, port mean 3.618 ns (+0.736)
   * - lane 1's 15 channel gates to x 1,100, 1,200 and 1,300 um
     - 2.928, 2.968 and 3.238 ns
     - not routed
   * - lane 1's 16 channel gates to their cells' centre
     - 2.819 ns
     - first global route fails (4,276 tracks over 115%)
   * - lane 1's 35 gates to their cells' centre
     - 2.720 ns
     - first global route fails after repair
   * - all 183 gates to their cells' centre, the macros' gates to the
       macros' middles
     - 2.743 ns
     - insertion 3.373 ns, skew 0.394 ns, port mean 3.131 ns (+0.249);
       setup +0.101 ns
   * - all 183 gates to their clock pins' centre
     - 2.783 ns
     - insertion 3.621 ns, port mean 3.240 ns (+0.358): misses
   * - the 175 gates of registers to their clock pins' centre, the eight
       macro gates left beside their macros (taken)
     - 2.685 ns
     - insertion 3.265 ns, skew 0.390 ns, port mean 3.106 ns (+0.224);
       setup +0.387 ns

The last row is the committed rule. A macro's gate drives one clk0 pin on
the macro's edge at the column gap, where there are no rows, and the tree
stage's next step may hang it nearer the root; it stays where the placer
put it. The three rows that moved all gates differ by 0.25 ns in insertion
from one another, a spread as large as the margins won here, so a change of
the placement or the tree's settings must be followed through the routed
clock checks before it is taken.

The layout
----------

``make c0-final`` at the flow's 6 threads on commit 4900bb4 rebuilt run
35's placement byte for byte (placed DEF 5f95dd08...) and gave the trial's
final DEF byte for byte (07c76849...). Tree stage: 175 gates moved, the
builder's estimate 2.437 to 2.686 ns, wire 326,003 um (run 35: 363,198 um).
First global route: passed, 4,548 tracks over 115% and 0 gcell edges short
(run 35: 5,358), setup -0.029 ns at ss after its repairs, 896 gcell edges
over the router's reserve (run 35: 932). Routed: setup +0.387 ns at ss,
hold +0.103 ns at ff, 0 router markers, 0 antenna violations, 0 wiring
faults.

The whole sign-off ran with the record (``make c0-signoff-full
C0_SIGNOFF_FLAGS=--record``) on commit 4900bb4's layout and gave::

    SIGNOFF PASS cmpr_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It renewed C0's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - run 37
   * - setup slack at ss
     - +1.585 ns (an observation flop's input)
     - +0.586 ns (lane 1's request register to the copy register)
   * - hold slack at ff
     - +0.083 ns
     - +0.095 ns
   * - power at tt on the workload
     - 81.41 mW
     - 81.46 mW (clock 8.44 mW)
   * - static IR drop
     - 0.031%
     - 0.032% on VDD, 0.031% on VSS
   * - cell area
     - 547,550 um2
     - 543,741 um2
   * - wire length
     - 3,040,660 um
     - 3,131,020 um

The setup margin fell by 1.0 ns, on the coder's request to copy path
(17 stages, the class that the derivative also found placement-sensitive):
the copy register's gate now sits at its registers' centre and clocks them
earlier than the request registers at H2's west end.

C0's own checks (``make -k c0-checks``, exit 0), each PASS:

.. list-table::
   :header-rows: 1

   * - check
     - run 35
     - run 37
   * - insertion delay and skew at ss
     - 4.027 ns (FAIL), 0.510 ns
     - 3.265 ns at ``u_rice1.g_channel[7].residuals[3]``, min 2.875 ns,
       skew 0.390 ns, mean 3.078 ns over 13,085 pins
   * - port registers' mean arrival against B0's (2.882, 1.603, 1.061 ns)
     - 3.618 (+0.736, FAIL), 2.000 (+0.397, FAIL), 1.328 ns (+0.267)
     - 3.106 (+0.224), 1.713 (+0.110), 1.130 ns (+0.069)
   * - scan shift through the final netlist
     - 13,077 flops on 8 chains
     - the same, 384 bits in 2,027 cycles
   * - four-state run, floorplan check, pin plan, algorithm test
     - PASS
     - PASS (the placement is run 35's, 45.6% at the start)
   * - spares
     - 749 in 45 groups; flops within 231.6 um but for the west gap's ties
     - 749 in 45 groups, gates within 199.0 um; a slew buffer of the tree
       stage's repair at (9, 1,118) um in the west gap lies 591.8 um
       from the nearest spare scan flop and 597.3 um from the nearest
       spare enable scan flop (the report judges no reach)
   * - SRAM estimate at the design's ratio 1.98
     - read +2.858 ns
     - read +3.137 ns
   * - path classes
     - 0 hold cells on the one-cycle loops
     - 0 hold cells on the loops; coder to copy +0.392 ns, clock gate
       enables +1.210 ns
   * - observation of the macros' input cones
     - none unobserved on C0; 328 pins listed on A0
     - the same
   * - power and IR during the self-test
     - 87.84 mW, 0.052%
     - 87.73 mW, 0.052% on VDD, 0.050% on VSS

``make c0-mutants`` and ``make handoff-c0`` were not run on this layout
here; the clean ``make signoff`` of the release runs them.
