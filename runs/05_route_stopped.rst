Run 05: current RTL, hold margin 0.15 ns, global route fails
============================================================

Run 05 rebuilds the block from the RTL of commit dc780f0, in which the core
side samples the AHB reset from an hclk register. Against run 04 it also has:

- ``HOLD_SLACK_MARGIN`` of 0.15 ns,
- ``scan_in`` free in the flow after the tree, with the shift mode's earliest
  arrival, so that hold repair sees each chain from its port,
- trunk guides below Metal4 cut down to the pins after global route, and the
  placement padding set before the antenna repair of detailed routing.

It stopped in global route.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - func
     - shift
   * - setup WNS at slow (ns)
     - +1.535
     - +0.890
   * - hold WNS at fast (ns)
     - +0.124
     - +0.124
   * - SRAM input hold at slow / fast (ns)
     - +0.203 / +0.158
     - same
   * - hold buffers
     - 1,005
     -
   * - standard cells, area
     - 35,507, 573,116 um2
     -

The crossing miss of runs 03 and 04 is gone with the new RTL. The higher margin
doubled the hold buffers of run 04 (285 to 1,005), mostly on scan paths.

Global route
------------

The first global route took 5.7 minutes and dropped the trunk rule of three
nets. Repair then found the SRAM inputs far from their hold limit:

.. code-block:: text

   [INFO RSZ-0046] Found 369 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.903 | -36.878 | u_mask_store/u_mask2/u_macro/A_ADDR[4]
         110 |       6 |     128 |            0 |    +0.1% |  -0.629 |  -4.595 | u_mask_store/u_mask2/u_macro/A_ADDR[7]

Every hold buffer was followed by an incremental global route, each of which
again dropped trunk rules for 30 iterations, and after 35 minutes the stage
ended with ``[ERROR GRT-0232] Routing congestion too high``.

The same tree routed globally in a session of its own, without the repair,
kept the SRAM inputs at +1.03 ns (slow) and +0.57 ns (fast) on
``u_mask2/u_macro/A_ADDR[4]``, and every SRAM clock pin 0.94 to 1.09 ns ahead of
the registers. But the lines to M0 and M2 showed 0.32 and 0.38 ns of slew at
their pins, because the last repeater stood up to 250 um from the pin and the
line to M2 crossed A1. The 1 ns swing therefore came in with the repair before
hold repair, which may buffer or resize the SRAM clock lines like any net. We
changed the lines for run 06:

- repeaters are counted back from a point 10 um in front of the pin edge, so
  the last one stands at the pin,
- of the two L-shaped paths the one whose legs cross fewer macros is taken,
- the step is 400 um, which brings the far macros within reach of earlier taps,
- the repeaters and their nets are marked dont_touch.

In a session on the tree of run 05 the new lines put all eight pins 1.03 to
1.15 ns ahead of the register mean, with 39 ps of slew.
