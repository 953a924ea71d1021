03 Channel heights
==================

Run 02 with the west end of H1 cut to 30 um and both channels at 214 um.
Every item of the floorplan check passed, with the starting utilization at
the low end of its band:

.. code-block:: text

   fpcheck: pass  starting utilization 43.0% (434896 um2 of cells over 1012241 um2 of open rows), target 45% +- 3
   fpcheck: pass  region h1 starts at 46.7% of 283222 um2 of rows, limit 50%; placed with buffers and taps 50.1%
   fpcheck: pass  region h2 starts at 44.6% of 293434 um2 of rows, limit 50%; placed with buffers and taps 47.6%
   fpcheck: pass  region strip starts at 46.1% of 268096 um2 of rows, limit 50%; placed with buffers and taps 49.5%
   fpcheck: pass  region strip_north starts at 36.7% of 135748 um2 of rows, limit 40%; placed with buffers and taps 40.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Starting utilization
     - 44.2%
     - 43.0%
   * - H1 at the start
     - 51.3%
     - 46.7%
   * - WNS, global-route parasitics
     - +0.659 ns
     - +1.076 ns
   * - Overflow
     - 0
     - 0

Since the regions had room below 50%, the channels were lowered to 209 um and
the strip narrowed to 184 um, to bring the utilization to the specification's
45% (run 04).
