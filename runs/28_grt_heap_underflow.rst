Run 28: global route stopped on a trunk with the wide rule (GRT-0183)
=====================================================================

A probe of commit fe487f8's hooks ran the whole flow from the floorplan of run 25
through global route at 8 threads, to try the global route stage's report before
a clean run. Its tree stage matched run 27 (spread 0.306 ns, four registers
moved across a macro, 130 hold buffers), and the split of ``clknet_5_28_0``'s
registers gave two buffers, one on each side of ``A3``.

The first global route stopped in its congestion iterations, before any repair:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_4_core_clk_regs
   [INFO GRT-0102] Start extra iteration 5/30
   [ERROR GRT-0183] Net clknet_5_28_0_core_clk_regs: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

Probe v0 of run 25 had stopped the same way on
``clknet_1_0_0_u_accumulator/gen_capture[2].capture_clk``. Both nets carried the
trunks' wide rule. The router's own fallback takes the rule off one congested
trunk at a time, and the stop came a few iterations after that. The clean
``make signoff`` of fe487f8, started beside the probe, was stopped by hand in
synthesis.

Commit aa2c0f7 runs the global route stage again, in a new session, with each
trunk that a GRT-0183 names at the default rule, up to three times
(``VDI_PLAIN_TRUNKS``, read by the trunk rule's hook). The detailed route still
takes every trunk alone on Metal4 and Metal5 first.

Not run: detailed routing, the ECO, sign-off and every own check.
