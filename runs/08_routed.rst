Run 08: routed layout with the SRAM lead in its window
======================================================

Run 08 repeats run 07 from the clock tree, with the SRAM repeaters joined to
the supply before they are marked dont_touch and an aim correction of 0.07 ns.
Its database and GDS are the current ones in ``build/flow``.

The tree stage put the eight SRAM pins 0.909 to 1.015 ns ahead of the
register mean at placement parasitics and added 1,070 hold cells. Global
route took 10 minutes without repair, detailed routing 17 minutes with no
violations left, and two rounds of antenna repair left 552 antenna cells. All
35 repeaters have both supply pins connected.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (extracted with the flow's rules)
     - func
     - shift
   * - setup WNS / TNS at slow (ns)
     - +1.908 / 0
     - +4.675 / 0
   * - hold WNS / TNS at fast (ns)
     - -0.062 / -0.89, 74 endpoints
     - -0.062 / -0.98, 77 endpoints
   * - SRAM input hold at slow / fast (ns)
     - -0.175 (84 pins) / -0.057 (72 pins)
     - same
   * - router violations
     - 0
     -
   * - standard cells, area
     - 36,197, 578,529 um2
     -
   * - utilisation
     - 54.2%
     -

Clock tree, routed (``checks/clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
   * - ``core_clk`` insertion min / mean / max (ns)
     - 1.946 / 2.189 / 2.703
     - 1.274 / 1.434 / 1.804
   * - ``core_clk`` skew (ns)
     - 0.756
     - 0.530
   * - ``ahb_hclk`` insertion mean, skew (ns)
     - 0.461, 0.009
     - 0.299, 0.008
   * - SRAM clock lead (ns)
     - 0.925 to 1.129, all within 0.9 to 1.2
     - 0.617 to 0.749

The remaining hold misses are A1's data inputs (``u_acc1/u_macro/A_DIN[9]``,
-0.175 ns at slow) and a few scan paths (``gen_lane[1].u_lane/gen_mask[0].product_q[14]$_DFF_P_/SCD``,
-0.06 ns at fast). They were repaired with 0.15 ns to spare at placement
parasitics. Routing spread the register clocks to 0.76 ns of skew, against
0.43 ns estimated, and there is no repair after the tree any more.

At typical, 35 clock pins have more than 150 ps of slew, up to 384 ps, all
capture flops of A1 behind ``gen_capture[1]``'s gate.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - violations
   * - clock trunks (shapes below Metal4 away from pins, 615 trunk nets)
     - 1,761
   * - padding (antenna cells beside flops)
     - 130
   * - reserved tracks
     - 0

The scan shift simulation passed on run 07, whose chains and port buffers
run 08 keeps. Sign-off was not run on this layout here.
