Run 06: new SRAM clock lines, global route fails again
======================================================

Run 06 is run 05 with the SRAM clock lines of that record: repeaters every
400 um counted back from the pin, the path that crosses fewer macros, and
dont_touch on the line. The func SDC of commit 1f95ea6 (``scan_out`` with a
nominal 1 ns outside) is included, so synthesis ran again.

Clock tree
----------

All eight SRAM clock pins lead the register mean by 0.987 to 1.106 ns at the
slow corner, with 39 ps of slew, at placement parasitics. Hold repair added
1,003 cells. We traced each to the pin it protects: 573 end on SCD, 178 on D,
about 250 on gate inputs, and only 3 on SRAM pins, so the higher margin of run
05 went to the scan paths, not to the macros.

Global route
------------

The first route took 4.5 minutes, with two trunk rules dropped and no
overflow. The incremental route inside ``repair_design`` then stopped:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:clknet_3_0_2_core_clk_regs
       comment: capacity:0 usage:200 overflow:200
       bbox = (259.2000, 540.0000) - (266.4000, 547.2000) on Layer -
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

All but three of the 18 congested GCells lie on one tree net, which runs
upright across A1 at x = 259 um from y = 490 to 604 um. The trunk rule allows
it only Metal4 and Metal5, and A1 owns Metal4, so there is no upright track
over the macro. The first route detoured it around the stack, but after
repair moved cells the incremental route took the straight line and gave up.
The same net had its trunk rule dropped in runs 04 and 05.

Run 07 passes ``-allow_congestion`` to global route, so that the incremental
routes report such overflow and the detailed router settles it. It also has
the clock slew limit, port buffers on ``scan_in``, repair margins on slew and
load, and an SRAM aim 0.17 ns lower at placement.
