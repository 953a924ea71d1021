04 Utilization at 45%
=====================

Channels at 209 um and the strip at 184 um, on the RTL of the time (RICE_BLOCK
= 8). The die was 1,638.5 by 2,135.2 um (1.303:1).

.. code-block:: text

   fpcheck: pass  starting utilization 44.8% (434896 um2 of cells over 970660 um2 of open rows), target 45% +- 3
   fpcheck: pass  region h1 starts at 48.6% of 272187 um2 of rows, limit 50%; placed with buffers and taps 52.1%
   fpcheck: pass  region h2 starts at 47.0% of 278451 um2 of rows, limit 50%; placed with buffers and taps 50.1%
   fpcheck: pass  region strip starts at 48.0% of 257109 um2 of rows, limit 50%; placed with buffers and taps 51.8%
   fpcheck: pass  region strip_north starts at 37.7% of 131438 um2 of rows, limit 40%; placed with buffers and taps 41.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Starting utilization
     - 43.0%
     - 44.8%
   * - Outline, height over width
     - 1.307
     - 1.303
   * - WNS, global-route parasitics
     - +1.076 ns
     - +0.697 ns
   * - Overflow
     - 0
     - 0

This floorplan was taken into the settings. The RTL then moved to
RICE_BLOCK = 10 (run 05).
