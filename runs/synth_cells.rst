Cells by unit at the first synthesis
====================================

Run 02 synthesised the RTL of commit 89372f0 with ``NUM_MASKS = 4``, hierarchically,
with ABC's area script and a 9.523 ns target (``make synth``, then ``make cells``).
The counts leave out the 1,001 buffers that ABC inserted, because the floorplan
removes them. Generate loops are summed over their instances.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - cell area (um2)
   * - ``gen_lane[*].u_lane``
     - 8
     - 10,043
     - 512
     - 114,955
   * - ``u_accumulator`` (with A0..A3)
     - 1
     - 4,140
     - 1,066
     - 78,097
   * - ``gen_sum[*].u_sum``
     - 7
     - 3,038
     - 252
     - 36,489
   * - ``gen_tree[*].u_tree``
     - 4
     - 2,844
     - 76
     - 30,293
   * - ``u_pixel_in``
     - 1
     - 2,708
     - 755
     - 52,574
   * - ``u_moments``
     - 1
     - 2,375
     - 102
     - 26,686
   * - ``u_mask_store`` (with M0..M3)
     - 1
     - 1,507
     - 576
     - 36,034
   * - ``u_regs``
     - 1
     - 709
     - 93
     - 9,965
   * - ``u_result_out``
     - 1
     - 665
     - 75
     - 8,109
   * - ``u_cdc``
     - 1
     - 385
     - 140
     - 9,604
   * - ``u_ahb_slave``
     - 1
     - 149
     - 50
     - 3,660
   * - ``u_reset_sync`` and top
     - 2
     - 8
     - 2
     - 152
   * - total
     -
     - 28,571
     - 3,699
     - 406,618

The multiply lanes, adder trees and moments take 15,262 cells, about twice the
plan's estimate of 7,000, because their pipeline registers and the product
enables are counted with them. Flops (3,699) are near the estimate of 3,300.

After placement the block has 36,518 cells (run 02). Of these, 5,224 are tie
cells, because every flop of the kit has a reset pin and each flop without a
reset, and each tied SRAM pin, gets its own tie cell. Another 2,773 are buffers
(port buffers, repair, and the fanout trees of ``scan_en`` and ``test_mode``).
Without the tie cells the block has about 31,300 placed cells before the clock
tree and hold repair, so ``NUM_MASKS = 4`` is the value nearest 31,000. Three
masks would remove about a quarter of the lanes, one adder tree and one running
sum, roughly 3,800 cells.

The standard cells take 0.41 mm2 at synthesis and 0.52 mm2 after placement, so
with the 1.43 mm2 of macros the planned core of 2,654 x 1,323 um is 55% used.
A core at 50% would be about 2,790 x 1,395 um.
