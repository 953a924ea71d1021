32 The 384-sample derivative: spare grid of nine groups a strip line
=====================================================================

Run 31 left the derivative's spares up to 234.6 to 246.8 um (Manhattan)
from a logic cell to each spare gate type, against about 200 um. The
strip is split into a west and an east half for the spare groups; each
half held a line of six groups, 275 um apart along the strip's 1,648 um and
about 104 um from the half's sides, so a cell midway between two groups at
a half's edge lay about 104 + 137 = 241 um from the nearest group. Nine
groups a line (183 um apart) bring that to about 104 + 92 = 196 um, and a
fourth group in the north end does the same there. This run changes only
``spare_grid`` in ``flow/cmpr_384/config.tcl`` (strip_west 9, strip_east
9, strip_north 4; the channels and the west column keep theirs; commit
febba24) and runs the flow again from the floorplan (``make d384-final
d384-gds``).

The same settings had been placed once before in a scratch folder, where
the first global route of the placement stage read -4.070 ns on the
coder's request to copy path (run 31's placement: -0.970 ns), and were not
taken then. This time the scratch layout was carried on through the tree,
routing and fill. The first global route's figure is taken before the tree
and before any repair on routed parasitics: one net of the local selection
(``u_rice0.u_local``, a nand3_2) drove 0.495 pF through a long detour to
the strip with a slew of 6.2 ns. The repair after the tree and at global
route buffers such a net, and the later stages came out better than run
31's at every step. The scratch and the committed settings gave the same
placed DEF, final DEF, netlist and SPEF, byte for byte (8 threads).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Run 31
   * - placement, estimated wires
     - +1.732 ns
     - +1.604 ns
   * - placement, first global route (before the tree, no repair)
     - -4.070 ns, 1 gcell edge over the reserve
     - -0.970 ns, 8 edges
   * - after the tree (flow, estimated wires)
     - +1.850 ns, hold +0.104 ns at ff
     - +1.561 ns, +0.101 ns
   * - global route after the tree, before repair
     - -0.455 ns
     - -2.404 ns
   * - global route, repaired
     - +0.186 ns
     - -0.845 ns
   * - global route, end of the stage
     - +0.941 ns, hold +0.092 ns; 116 gcell edges over the router's
       reserve
     - -0.344 ns, +0.090 ns; 556 edges
   * - detailed route (flow's extraction)
     - +0.903 ns, hold +0.090 ns; 0 router markers, 0 antenna violations
     - +0.531 ns, +0.085 ns
   * - final
     - +0.901 ns, hold +0.087 ns
     -
   * - sign-off
     - +1.327 ns, hold +0.090 ns
     - +0.670 ns, +0.088 ns

Sign-off
--------

``make d384-signoff-full D384_SIGNOFF_FLAGS=--record`` gave::

    SIGNOFF PASS cmpr_384: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and rewrote the ``cmpr_384`` rows of ``runs/signoff.csv``. The worst setup
path is now ``u_linestore.u_sram[5].u_wrapper.read_data[0]`` to
``scan_out[5]`` at its 5.0 ns output budget in functional mode; the
coder's request to copy path has +1.661 ns in the path class check.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run 31
   * - setup, func, ss
     - +1.327 ns
     - +0.670 ns
   * - hold, func, ff
     - +0.090 ns
     - +0.088 ns
   * - setup, shift, ss
     - +23.373 ns
     - +23.331 ns
   * - power on the workload at tt
     - 77.88 mW (macros 49.93, sequential 12.37, clock 8.39,
       combinational 7.19)
     - 78.44 mW
   * - static IR drop
     - 0.031%
     - 0.031%
   * - cells
     - 29,780 synthesized, 35,936 placed, 532,344 um2
     - 29,780, 36,528, 535,320 um2
   * - wire length
     - 2.595 m
     - 2.750 m
   * - clock-pin slew at tt
     - 130.99 ps
     - 127.66 ps
   * - port skew at ss; mean clock arrival at the port registers
     - 0.174 ns; 2.875 ns
     - 0.147 ns
   * - throughput
     - 2.000 samples a cycle, 0 lost
     - the same
   * - coverage, mutants
     - 100% lines, 99.41% branches; 29 of 30, 16 of 20 (survivor 9 as
       before)
     - the same

Own checks (``make d384-checks``) and hand-off
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion and skew at ss
     - 3.147 ns and 0.390 ns over 12,961 clock pins; SRAM clk0 2.893 to
       3.134 ns; PASS
   * - scan shift through the final netlist
     - 12,953 flops on 8 chains (1,619 to 1,620), PASS
   * - four-state reset run of the derivative's RTL
     - PASS
   * - floorplan on the placed layout
     - starting utilization 44.6% (473,891 um2 of cells and 8,153 um2 of
       868 spares over 1,079,993 um2 of open rows); H1 42.2%, H2 39.5%,
       strip 48.8%, north end 40.9% (limit 45%); 0 failed
   * - spare report
     - 52 groups, 868 spares, PASS; every logic cell within 192.8 to
       201.6 um of each spare gate type, delay cell and diode; spare flops
       within 195.5 um but for the 24 macro tie cells in the west gap
       (519.8 um), whose groups have no flops
   * - SRAM estimate, design ratio 1.99
     - read +4.241 ns, write +6.277 ns, clk0 high, low and period +4.313,
       +4.489 and +8.936 ns, PASS
   * - SRAM estimate, library's worst ratio 5.43
     - read +2.735 ns, write +5.923 ns, clk0 +1.233, +1.408 and +2.775 ns
       (reported, not judged)
   * - path classes on the final layout
     - no hold cell on the packer's fill level (+4.715 ns) or the credit
       loop (+5.836 ns), PASS
   * - hand-off views (``make handoff-384``)
     - 10 views, checks passed

``make d384-mutants`` first stopped at the path class mutant. That
mutant names a class that carries hold cells as a one-cycle loop and
expects the check to fail. It named the sample bus, which carried hold
cells on run 31's layout; on this layout it carries none (the credit inputs
carry 4), so the check passed and the mutant was not caught. The mutant now
names the credit inputs, and every mutant of ``make d384-mutants`` was
caught.

What is open
------------

* The global route after the tree is 116 gcell edges over the router's
  reserve (run 31: 556); the detailed route leaves no marker. The
  router's congestion report (``build/cmpr_384/groute/congestion.rpt``)
  lists 78 gcells, 75 of them horizontal in H1 between x 700 and 1,000
  um, the channel's east end, where the seven chains' outputs meet the
  local selection on their way to the strip; H2 has 2.
* The coder's request to copy path crosses from the strip to the channel
  and back; its first-route figure before the tree moves by 3 ns with the
  placement, although every later stage closed with margin.
* Bench mutant 9 survives, as in run 31.
