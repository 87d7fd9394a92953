Run 07: routed layout of the current RTL
========================================

Run 07 takes the RTL of commit dc780f0 and the func SDC of 1f95ea6 to GDS. Against
run 06 it adds:

- a port buffer on each ``scan_in``, placed at the port
  (``flow/hooks/pre_resize.tcl``), since the chains are stitched after the
  flow has buffered the ports,
- slew and load margins of 20% for repair (``SLEW_MARGIN``, ``CAP_MARGIN``),
- a clock slew limit of 0.20 ns at the slow corner for the tree builder,
- an SRAM aim 0.17 ns lower at placement, from run 04,
- no repair at global route (``SKIP_INCREMENTAL_REPAIR``).

The first try with ``-allow_congestion`` still stopped in the incremental route
of hold repair (``[ERROR GRT-0232]``, 188 hold endpoints, congestion at the
mouth of the left channel), because the option does not reach the incremental
routes. Without repair at global route the stage took 10 minutes.

A second try stopped at the start of detailed routing:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_119_core_clk_regs

Leaves come out of global routing with the type CLOCK again, so cutting the
guides of every CLOCK net also cut leaves whose route lies on Metal2 and
Metal3. Trunks are now told by their loads, and 5,670 guides were cut.
Detailed routing then took 16 minutes, ended with no violations, and two
rounds of antenna repair left 497 antenna cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (extracted with the flow's rules)
     - func
     - shift
   * - setup WNS / TNS at slow (ns)
     - +1.845 / 0
     - +4.676 / 0
   * - hold WNS / TNS at fast (ns)
     - -0.069 / -2.19, 71 endpoints
     - -0.069 / -2.26, 74 endpoints
   * - SRAM input hold at slow / fast (ns)
     - -0.197 (88 pins) / -0.069 (69 pins)
     - same
   * - router violations
     - 0
     -
   * - standard cells, area
     - 36,210, 579,347 um2
     -
   * - hold cells
     - 1,137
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
     - 1.950 / 2.194 / 2.720
     - 1.277 / 1.438 / 1.886
   * - ``core_clk`` skew (ns)
     - 0.770
     - 0.609
   * - ``ahb_hclk`` insertion mean, skew (ns)
     - 0.460, 0.006
     - 0.299, 0.005
   * - SRAM clock lead (ns)
     - 0.864 to 1.020
     - 0.578 to 0.675

Two SRAM pins lead by less than 0.9 ns at slow (A0 0.895, A1 0.864), and 69 of
the 71 hold misses at fast are SRAM inputs. The lead gained only 0.03 to 0.10
ns from the estimate to the routed wires with the 400 um lines, not the
0.17 ns of run 04's 250 um lines, so the correction was too large. Run 08
takes 0.07 ns.

At typical, 21 clock pins have more than 150 ps of slew, up to 247 ps, all of
them capture flops of A1 behind ``gen_capture[1]``'s clock gate. The estimate
at the tree gave at most 196 ps there, so the limit of 0.20 ns given to the
tree builder did not reach them.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - run 04
     - run 07
   * - clock trunks (shapes)
     - 3,409
     - 1,651
   * - padding (cells)
     - 122
     - 106
   * - reserved tracks
     - 0
     - 0

With the guides cut, the router still leaves the guides where the Metal4 track
over a trunk pin is taken, for instance 15 um of Metal3 on
``clknet_1_1_1_core_clk`` at y = 640 um and 2 um on the root net near the root
buffer. The padding misses are diodes of the antenna repair after routing,
which places them beside flops whatever padding the session holds
(``ANTENNA_447`` abuts ``u_mask_store/u_mask3/data_q[20]``). Both rules remain
open.

Supply pins
-----------

The 36 SRAM clock repeaters of runs 06 and 07 have their supply pins
unconnected (72 pins), because ``global_connect`` skips cells marked
dont_touch:

.. code-block:: text

   [WARNING ODB-0383] sram_clock_u_accumulator_u_acc0_u_macro_2 is marked do not touch and will be skipped in global connections.

The GDS of run 07 would therefore fail the grid and LVS checks. The hook now
joins the repeaters to VDD and VSS itself before marking them, and run 08
repeats the tree and the routing.
