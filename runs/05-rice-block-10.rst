05 RICE_BLOCK = 10 on the old floorplan
=======================================

The RTL set RICE_BLOCK to 10. Synthesis gave 29,352 cells and 12,866 flops,
and the standard-cell area with scan flops grew from 434,896 to 486,991 um2,
almost all of it in the two coders (123,706 to 149,934 um2 each). On run 04's
floorplan the flow still placed, routed globally without overflow and met
timing (WNS +0.427 ns on global-route parasitics), but the floorplan check
failed:

.. code-block:: text

   fpcheck: FAIL  starting utilization 50.2% (486991 um2 of cells over 970660 um2 of open rows), target 45% +- 3
   fpcheck: FAIL  region h1 starts at 58.2% of 272187 um2 of rows, limit 50%; placed with buffers and taps 61.9%
   fpcheck: FAIL  region h2 starts at 56.6% of 278451 um2 of rows, limit 50%; placed with buffers and taps 59.8%
   fpcheck: 3 failed

The channels hold the coders, so their height follows from the coders' area.
The floorplan was derived again for this RTL (run 06).
