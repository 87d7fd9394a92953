Run 03: outline at RTL freeze, scan chains and the first clock tree
====================================================================

Run 03 takes the synthesis of runs 01 and 02 through floorplan, placement, clock
tree and global route on 8 threads, with three changes to the flow:

- the core is now sized from the first synthesis (``make outline``),
- the chains are stitched after global placement (``POST_GLOBAL_PLACE_TCL``),
- the SRAM clock pins are taken off the tree before it is built and hung on an
  early branch after it.

It stopped in global route, which led to run 04.

Outline
-------

``scripts/outline.py`` reads the synthesis report and the Liberty areas of the
cells it lists. ABC's buffers are left out, because the floorplan removes them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells at synthesis
     - 28,571 cells, 406,616 um2
   * - ABC buffers left out
     - 1,001 cells, 12,178 um2
   * - macros
     - 8, 1,428,507 um2
   * - core for 50%
     - 3,670,246 um2
   * - core (``VDI_CORE_HEIGHT``)
     - 2,721.60 x 1,360.80 um, 360 rows
   * - die
     - 2,797.20 x 1,398.60 um
   * - utilisation at synthesis
     - 49.6%

The height is rounded to whole steps of 18.9 um (five rows, nine reserved Metal5
periods). A first try at 358 rows (1,353.24 um) left a strip of three rows above
the top mask macros, and pdngen drew Metal5 straps there off the strap pitch,
which the floorplan check rejected:

.. code-block:: text

   Reserved track crossed: VSS Metal5 {1949.3 1363.46 2676.4 1364.86}
   Error: pdn.tcl, 9 75 supply shapes sit on reserved Metal4 or Metal5 tracks

With whole steps the top macros end 3.74 um below the core edge, inside the
halo, as in run 02. The left and bottom margins stay at 33.6 and 18.9 um, and
the right margin is 42.0 um, so that both the core and the die are exactly 2:1.

Placement and scan
------------------

The stitch hook builds eight chains of 462 and 463 flops, chain 7 with the 102
``ahb_hclk`` flops and the lockup latch. ``make check-place`` then failed in
func on the scan ports:

.. code-block:: text

   FAIL: unconstrained endpoint scan_out[0]
   FAIL: unconstrained endpoint u_mask_store/capture_q[1][59]$_DFF_P_/SCD

A false path leaves an endpoint unconstrained. The func SDC now holds
``scan_in`` at 0 by case analysis and gives ``scan_out`` an output delay of 0
against the whole cycle. Early sign-off on the stitched database then passes
``constrained`` and ``exceptions``, and fails ``sdc`` only on ``scan_out`` in
func, for which the limits give no ``[[timing.port]]`` entry.

Clock tree
----------

The tree builder takes ``sg13g2_buf_16`` throughout. ``core_clk`` has 13 to 14
buffers from the port to a register, and the register mean is 2.37 ns at the
slow corner. After the tree each SRAM clock pin was given one ``sg13g2_buf_4``
beside the tree net whose arrival comes nearest to 1.05 ns before the mean.
All eight pins landed at 1.01 to 1.08 ns, but on wires of 870 to 1,440 um. Run
04 measured 0.40 to 1.05 ns of slew on them at the slow corner, against 150 ps
at typical in sign-off, so the branch is now a line of ``sg13g2_buf_8``
repeaters every 250 um.

Repair at the end of the tree stage (hold margin 50 ps):

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - func
     - shift
   * - setup WNS / TNS at slow (ns)
     - -0.453 / -0.45
     - +1.625 / 0
   * - hold WNS at fast (ns)
     - +0.021
     - -0.963, 49 endpoints
   * - SRAM input hold at slow / fast (ns)
     - +0.068 / +0.050
     - same
   * - hold buffers
     - 502
     -
   * - standard cells, area
     - 38,537, 586,503 um2
     -

The one setup miss is ``ahb_hresetn`` into the core side's reset synchroniser.
Its AHB input budget of 9.0 ns counts from the ``ahb_hclk`` mean, which the
tree puts at 0.48 ns, inside the crossing's bound of 9.5 ns:

.. code-block:: text

   0.48 ^ u_ahb_slave/ahb_hrdata[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   9.00    9.48 v input external delay
   0.12    9.61 v input5242/X (sg13g2_buf_8)
           9.50   max_delay
  -0.34    9.16   library setup time
          -0.45   slack (VIOLATED)

No placement can close it. A bound from the port alone, with the copy launched
by ``ahb_hclk`` cut, was tried and rejected by early sign-off
(``no bound on the paths to u_cdc/u_ahb_reset_sync/stage1_q$_DFF_P_/D``), so the
SDC keeps the crossing's bound and the miss stands.

The 49 shift hold misses run from ``ahb_hclk`` flops and ``ahb_hresetn`` into
D pins of ``core_clk`` flops, which are 1 ns later in the tree. In shift every
flop loads SCD, so these D pins are not selected, and the shift SDC cuts their
hold. The lockup latch path ends on SCD and keeps its checks.

Global route
------------

Global route did not converge. After 244 extra iterations it was still
disabling the non-default rule of one clock net after another
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_30_0_core_clk_regs``),
and the run was stopped. A global route without the trunk rule on the same
database ended with 980 overflow, 866 of it vertical across the accumulator
macros, where Metal2 and Metal4 have no capacity:

.. code-block:: text

   Metal2          228932         77959           34.05%             0 /  1 / 254
   Metal4          270905         56309           20.79%             1 /  1 / 632
   Total          1246663        372643           29.89%             7 /  2 / 980

The nets that crossed the macros were capture, record and macro data nets of
the accumulator. Each 100 um channel between A0 and A1 (and A2 and A3) has
one mouth toward the centre, 15 GCells high, each with about 17 horizontal
tracks. The guides put 235 nets through the left mouth and 255 through the
right one, so nets that found no track there went straight over the macros.
``03_congestion.png`` shows the two channels and the centre as the busiest
areas. Run 04 widens the channel to 150 um.
