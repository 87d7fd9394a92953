Run 04: wider accumulator channels and the first routed layout
===============================================================

Run 04 repeats run 03 from the floorplan with three changes, and is the first to
reach a routed GDS. Its RTL predates commit dc780f0, in which the core side
takes the AHB reset from an hclk register, so its layout is kept only as a
record. Run 05 rebuilds it from that RTL.

- The accumulator channel is 150 um (165 um after the macros snap to the grid).
- Tie cells are shared after global placement, up to eight loads in a 30 um
  square (``flow/hooks/tie_share.tcl``).
- Each SRAM clock branch is a line of ``sg13g2_buf_8`` repeaters, 250 um apart.

Tie sharing
-----------

The floorplan gives every tied pin its own tie cell. Shared by squares of 20,
30 and 40 um, the 5,217 tie cells of the placed database came down to 2,443,
1,512 and 1,169. We kept 30 um, which removes about 3,700 cells and 27,000 um2
and keeps every tie net within 60 um. Placement now ends with 51.9% of the core
used, against 54.4% in run 03.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - ``core_clk``
     - ``ahb_hclk``
   * - register clock pins
     - 3,597
     - 103
   * - insertion min / mean / max (ns)
     - 2.171 / 2.383 / 2.592
     - 0.489 / 0.498 / 0.514
   * - skew (ns)
     - 0.421
     - 0.025

The eight SRAM clock pins arrive 1.005 to 1.105 ns before the register mean,
with 68 to 80 ps of slew at the slow corner, where run 03's single buffers gave
0.40 to 1.05 ns. Hold repair added 285 cells, and the SRAM inputs kept 0.177 ns
of hold at slow and 0.124 ns at fast.

Global route
------------

With the wider channels global route ended without overflow and dropped the
trunk rule of one net
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_0_0_core_clk_regs``).
Repair at global route took 11 minutes and added 239 buffers for slew and
capacitance, and 13 hold buffers.

Antenna repair with ``-ratio_margin 30`` in the same session found 248
violations, added 185 jumpers and 142 diodes, and then stopped the stage:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_1_0_core_clk_regs
   [ERROR GRT-0183] Net access_wdata\[1\]: heap underflow during 3D maze routing.

The stage was run again without it, and the repair after detailed routing (the
flow's, up to five rounds) was left to clear the antennas.

Detailed route and finish
-------------------------

Detailed routing took 19 minutes on 8 threads. Violations fell from 12,209
after the first pass to none, and two rounds of antenna repair added diodes
until ``check_antennas`` found none, with 539 antenna cells in the end. The GDS
was written from this database.

.. list-table::
   :header-rows: 1

   * - figure (extracted with the flow's rules)
     - func
     - shift
   * - setup WNS / TNS at slow (ns)
     - -0.360 / -0.36
     - +5.155 / 0
   * - hold WNS / TNS at fast (ns)
     - -0.059 / -0.39, 27 endpoints
     - -0.110 / -0.68, 34 endpoints
   * - SRAM input hold at slow / fast (ns)
     - -0.031 (3 pins) / +0.007
     - same
   * - router violations
     - 0
     -
   * - standard cells, area
     - 35,515, 564,405 um2
     -
   * - utilisation
     - 53.8%
     -

The setup miss is the AHB reset crossing of run 03, which the RTL has since
removed. Every hold miss is on a scan path (``u_moments/moment_x[11]$_DFF_P_/SCD``,
``gen_lane[2].u_lane/gen_mask[3].product_q[15]$_DFF_P_/SCD``) or an SRAM input
at the slow corner. They were repaired to 50 ps at placement parasitics and lost
up to 0.16 ns to the routed clock and data wires, so ``HOLD_SLACK_MARGIN`` is
now 0.15 ns.

Manufacturability rules
-----------------------

``checks/manufacturability/measure_rules.py`` on the routed database:

.. list-table::
   :header-rows: 1

   * - rule
     - violations
     - cause
   * - clock trunks
     - 3,409
     - the router reached trunk pins over Metal2 and Metal3 across whole GCells
   * - padding
     - 122
     - the antenna repair after routing placed diodes beside flops
       (``ANTENNA_223`` abuts ``u_pixel_in/pattern_close_e6$_SDFF_PN0_``)
   * - reserved tracks
     - 0
     -

For the trunks, the guides of trunk nets below Metal4 are now cut down to
each pin grown by 0.4 um after global route (``clock_trunks::clip_guides``),
so that only via stacks remain there. The detailed-route stage now sets the
padding before its antenna repair.

Not checked
-----------

The clock check and the TopMetal2 measurement were not run on this layout, and
no sign-off run was made on it, because its RTL is out of date. The GDS has its
pins on datatype 2 with labels on 25 (``10/2`` and ``10/25`` for Metal2), the
kit's own pin purposes.
