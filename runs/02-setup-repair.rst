02 Setup repair at placement
============================

Run 01's floorplan with two changes: a setup repair after the slew and load
repair, aiming at 1.0 ns of slack on placement parasitics, and the macros'
side edges 0.8 um above a multiple of the 6.9 um gcell, which moved the west
column 0.8 um east and widened the column gap to 62.1 um. Registers keep
their names one to one (no copies).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - WNS, placement parasitics
     - +0.431 ns
     - +1.512 ns
   * - WNS, global-route parasitics
     - -0.888 ns
     - +0.659 ns
   * - Overflow
     - 1
     - 0
   * - Standard-cell area
     - 444,197 um2
     - 453,256 um2

The repair cost 2% of cell area. The floorplan check, run for the first time,
failed on the density of H1:

.. code-block:: text

   fpcheck: pass  starting utilization 44.2% (434896 um2 of cells over 983363 um2 of open rows), target 45% +- 3
   fpcheck: FAIL  region h1 starts at 51.3% of 258113 um2 of rows, limit 50%; placed with buffers and taps 54.7%
   fpcheck: pass  region h2 starts at 47.1% of 278451 um2 of rows, limit 50%; placed with buffers and taps 50.2%

H1 had fewer rows than H2 because its 100 um west end was fenced for the 29
sample bus port registers alone. That end was cut to 30 um and both channels
were raised to 214 um (run 03).
