Run 26: make signoff of ca4c302 stopped in repair at global route
=================================================================

``make signoff`` of commit ca4c302 in a clean clone with an empty ``build/``,
started 10:25. Synthesis, floorplan, placement and the tree stage ran as in
probe v9 of run 25. The tree stage's estimate: ``core_clk`` 1.871 / 2.038 /
2.167 ns at slow, spread 0.296 ns, SRAM leads 1.002 to 1.050 ns (1.072 to
1.120 ns with the 0.07 ns that routing adds), 94 hold buffers, three registers
moved across a macro to their leaves.

The first global route ended with no overflow after 26 extra iterations and the
wide rule taken off one tree net. Repair on its parasitics then added buffers,
the detailed placer legalised them, and the incremental route took the wide
rule off 24 more tree nets over about 20 minutes before it stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_3_0_core_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_accumulator\/gen_capture\[1\].capture_clk
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

The congestion report names gcells of one or two tracks' overflow at the four
corners of the channel mouths, where the accumulator pin nets meet the macro
corners, some with no horizontal capacity inside the macro outline:

.. code-block:: text

   capacity:13 usage:14 overflow:1  bbox = (813.6, 619.2) - (820.8, 626.4)
       u_accumulator/macro_data[182], [190], u_acc1/data_q[59], ...
   capacity:0 usage:1 overflow:1    bbox = (1980.0, 784.8) - (1987.2, 792.0)
       u_accumulator/net11630
   capacity:1 usage:3 overflow:2    bbox = (813.6, 604.8) - (820.8, 612.0)
       u_accumulator/macro_data[177], [191], u_acc1/data_q[56]
   capacity:0 usage:1 overflow:1    bbox = (1965.6, 590.4) - (1972.8, 597.6)
       u_accumulator/macro_data[54]

The two probes of run 25 passed the same step with the same settings. The
blockages behind the accumulators move their datapath into the channels, which
adds nets at the mouths, and the margin there is small. Commit 4faf3fe lets the
incremental routes of repair keep their overflow, which the first route had
resolved, for detailed routing. The mouths themselves were not changed.

Not run: detailed routing, the ECO, sign-off and every own check.
