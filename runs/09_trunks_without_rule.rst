Run 09: clock trunks at the default rule
========================================

Run 08 left 1,761 trunk shapes below Metal4 (``checks/manufacturability``),
almost all short Metal3 jogs of 1 to 3 um between a buffer pin's via stack and
a Metal4 drop that the wide rule (0.40 um wires, 0.42 um spacing) had pushed
off the pin:

.. code-block:: text

   VIOLATION clock trunks: clknet_0_core_clk Metal3 (1262.300 640.400) (1263.460 640.600)
   VIOLATION clock trunks: clknet_0_core_clk Via3 (1263.265 640.405) (1263.455 640.595)

Shapes by length on run 08: Metal3 up to 1 um 523, up to 3 um 277, up to
10 um 131; Metal2 321; vias 500.

A probe on the database of run 08 took the rule off every trunk, removed
their wires and routed them again (incremental global route with the guides
cut to the pins, then detailed route, 0 violations). The measurement then read
774 shapes.

Run 09 repeated the flow from global route with the trunks at the default
rule. The detailed router stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0229] genGuides_split split_indices is empty on Metal4.
   Error: detail_route.tcl, 54 DRT-0229

The first route therefore keeps the wide rule, and the ECO of run 11 routes
every trunk again at the default rule, as the probe did.
