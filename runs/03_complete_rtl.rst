=======================
03: complete RTL
=======================

With every unit finished and CHANNELS at 4, synthesis gave 27,746 cells, 8,613 of them
registers, against the planned 38,000. The flow reached the stitched placement (8,609 scan
flops in eight chains) at 44.02% utilization and 1.6005:1, and met timing with ideal
clocks:

.. code-block:: text

   worst_slack_ns 0.629
   tns_ns 0.000
   hold_slack_ns -0.555

The worst hold slack is the removal check of hresetn at the AHB slave's flops, whose input
has a minimum delay of 0; hold is repaired after the clock tree. The stitched netlist was
proved equal to the RTL (2.5 minutes), and the early sign-off on the stitched layout passed
lock, sdc, constrained, exceptions and placement (taps).

Decision: each first-pass unit adds about 1,930 cells, so CHANNELS was set to 6, the most
the plan allows, to come nearest the planned size (run 04).
