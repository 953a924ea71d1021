31 The 384-sample derivative: routing and sign-off
===================================================

The layout of trial e (runs/30) was taken through the clock tree, global
and detailed routing, fill and GDS (``make d384-gds``) with A0's settings.
The whole sign-off ran with the record (``make d384-signoff-full
D384_SIGNOFF_FLAGS=--record``) and gave::

    SIGNOFF PASS cmpr_384: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record had no earlier ``cmpr_384`` rows, so this run wrote them
(``runs/signoff.csv``). The lock check compared 3 of 3 locked files.

Clock tree and routing
----------------------

The tree builder kept each macro's clock gate as the last stage of its
branch. The 1 KB macro's clk0 lies on its south edge near the column gap,
and the eight clk0 pins arrive 3.045 to 3.198 ns after the clock port at ss,
within 0.15 ns of each other and of the registers' mean (3.098 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
     - Global route
   * - after the tree (flow, estimated wires)
     - +1.561 ns
     - +0.101 ns
     -
   * - global route, before repair
     - -2.404 ns
     - +0.047 ns
     -
   * - global route, repaired
     - -0.344 ns
     - +0.090 ns
     - 556 gcell edges over the router's reserve
   * - final (flow's extraction)
     - +0.531 ns
     - +0.085 ns
     - 0 router markers, 0 antenna violations
   * - sign-off
     - +0.670 ns
     - +0.088 ns
     -

The worst path at every stage is the coder's request to its copy register:
``u_rice0.request_channel`` in the strip drives the local selection in H1,
and the 200-bit block word comes back to the window multiplexer in the
strip. After the tree the global route was 556 gcell edges over the
router's reserve, most of them horizontal in the channels, against 8 at the
first placement. The detailed router ended with no marker, but the
overflow is listed open.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (this run)
     - A1 (run 23)
   * - setup, func, ss
     - +0.670 ns
     - +1.628 ns
   * - hold, func, ff
     - +0.088 ns
     - +0.089 ns
   * - setup, shift, ss
     - +23.331 ns
     - +22.184 ns
   * - power on the workload at tt
     - 78.44 mW (macros 49.93, sequential 12.29, clock 8.38, combinational 7.84)
     - 79.67 mW
   * - static IR drop
     - 0.031% VDD, 0.029% VSS
     - 0.032%
   * - die
     - 1,468.3 x 1,923.0 um, 2,823,638 um2
     - 1,634.4 x 2,205.9 um, 3,605,310 um2
   * - cells
     - 29,780 synthesized, 36,528 placed, 535,320 um2
     - 29,771 synthesized, 35,438 placed, 530,090 um2
   * - clock-pin slew at tt
     - 127.66 ps
     - 127.8 ps
   * - port skew at ss
     - 0.147 ns
     - 0.103 ns
   * - throughput
     - 2.000 samples a cycle, 0 lost
     - 2.000, 0 lost
   * - coverage
     - 100% lines (828), 99.41% branches (337 of 339)
     - 100%, 99.4%
   * - mutants
     - 29 of 30, 16 of 20 in control
     - 30 of 30, 16 of 20

Own checks (``make d384-checks``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion and skew at ss
     - 3.329 ns and 0.399 ns over 12,947 clock pins, PASS
   * - scan shift through the final netlist
     - 12,939 flops on 8 chains (1,617 to 1,618), PASS
   * - four-state reset run of the derivative's RTL
     - PASS
   * - floorplan on the placed layout
     - 0 failed (runs/30)
   * - spare report
     - 45 groups, 749 spares, 2,162 pins, PASS; reach to each gate type,
       delay cell and diode 234.6 to 246.8 um, to a spare flop 523.8 um
       (a repair buffer at the west gap's south end)
   * - SRAM estimate, design ratio 2.00
     - read +4.233 ns, write +5.663 ns, clk0 high, low and period +4.335,
       +4.475 and +8.918 ns, PASS
   * - SRAM estimate, library's worst ratio 5.43
     - read +2.776 ns, write +5.310 ns, clk0 +1.264, +1.403 and +2.775 ns
       (reported, not judged)
   * - path classes on the final layout
     - no hold cell on the packer's fill level (+4.575 ns) or the credit
       loop (+5.017 ns), PASS

What is open
------------

* The spares reach each gate type within 235 to 247 um (Manhattan) of every
  logic cell, against about 200 um. The strip's two lines of six groups lie
  275 um apart along it and about 104 um from its middle. Nine groups a
  line and four in the north end would bring the reach to about 185 um;
  this was not run.
* The global route after the tree is 556 gcell edges over the router's
  reserve, most of them in the channels.
* Bench mutant 9 survives: the read capture gate of ``u_sram[7]`` held open
  loads the read register every cycle, and the macro model holds dout0
  between reads, so no port shows it. No better test was found.
* The derivative is not part of a clean ``make signoff`` yet, so release
  1.5 is not declared.
