Runs 01 and 02: first placement at full size
============================================

Both runs take the RTL of commit 89372f0 (``NUM_MASKS = 4``) through synthesis,
floorplan and placement at 105 MHz on 8 threads, with the planned core of
2,654.4 x 1,323.0 um (die 2,721.6 x 1,360.8 um). Run 01 was built stage by
stage while the hooks were brought up. Run 02 is a clean ``make place`` from an
empty ``build/flow``, which took 4 min 41 s including both checks.

Faults found in run 01
----------------------

- The floorplan moved the core origin up to the next row
  (``[WARNING IFP-0028] Core area lower left (33.600, 16.800) snapped to (33.600, 18.900)``).
  The margins are now 33.6 um and 18.9 um, which lie on the row grid and on
  the reserved-track periods, and the die stays exactly 2:1.
- The power grid check after ``pdngen`` found 48,252 supply shapes on reserved
  tracks. pdngen places the centre of the first strap at ``-offset``, not its
  edge, so every strap sat 0.35 um off the middle of its gap. With the offset
  taken to the centre the check finds none.
- ``make check-place`` failed on 4,196 supply pins of cells that repair had
  added after the grid (``FAIL: supply pin gen_lane\[7\].u_lane/place10202/VDD is not on a POWER net``).
  The place, clock-tree and route stages now end with ``global_connect``.
- The global router listed ``[WARNING GRT-0281] Net scan_en has a large fanout of 3700 terminals``.
  Repair leaves a net under case analysis alone, so ``scan_en`` and
  ``test_mode`` were never buffered. The resize stage now lifts their case
  analysis for its electrical repair, which added 736 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - standard cells after placement
     - 35,847
     - 36,518
   * - utilisation (cells and macros over the core)
     - 55%
     - 55%
   * - setup WNS / TNS at slow, ideal clocks (ns)
     - +0.008 / 0
     - +0.008 / 0
   * - worst ``core_clk`` setup slack at slow (ns)
     - +1.214
     - +1.210
   * - hold WNS / TNS at fast, ideal clocks (ns)
     - -0.306 / -99.92
     - -0.306 / -100.11
   * - failing hold endpoints at fast
     - 653
     - 653
   * - early global route overflow
     - 6
     - 0
   * - global route wire length (m)
     - 2.74
     - 2.80
   * - ``make check-place``, func and shift
     - failed
     - passed
   * - early sign-off
     -
     - PARTIAL, 4 checks passed

The worst path of each pair of units at the slow corner in run 02:

.. code-block:: text

   0.008  port ahb_hresetn -> u_cdc           ahb_hresetn -> u_cdc/u_ahb_reset_sync/stage1_q/D
   1.210  u_mask_store -> u_mask_store        u_mask2/u_macro/A_DOUT[60] -> capture_q[2][60]/D
   2.157  port pix_sop -> u_mask_store        pix_sop -> u_mask2/address_q[2]/D
   2.168  gen_sum[5].u_sum -> u_accumulator   total[1]/Q -> record_q[252]/D
   2.368  u_pixel_in -> u_moments            pixel_e4[27]/Q -> lever_e5[15]/D
   2.558  port pix_sop -> u_pixel_in          pix_sop -> beat_count_q[10]/D
   2.801  u_accumulator -> u_accumulator      u_acc2/u_macro/A_DOUT[1] -> gen_capture[2].capture_q[1]/D
   3.153  u_pixel_in -> gen_lane[7].u_lane    pixel_e4[85]/Q -> gen_mask[2].product_q[13]/D
   3.293  u_result_out -> port res_beat[0]    res_beat[0]/Q -> res_beat[0]
   3.313  u_pixel_in -> gen_lane[6].u_lane    pixel_e4[75]/Q -> gen_mask[3].product_q[13]/D

Every ``core_clk`` path meets 105 MHz after placement with more than 1.2 ns
to spare, well inside the stage target of -0.48 ns. The mask read (7.27 ns of
SRAM access) is the worst, as the plan expects. The worst path overall is
``ahb_hresetn`` into the core side's bus-reset synchroniser. It is bounded by
the crossing's 9.5 ns, of which the AHB input budget takes 9.0 ns, so only
0.5 ns remains inside the block. It passes with the synchroniser placed at the
AHB pins, but it has no margin.

All 653 hold failures are on SRAM input pins (379 on M0..M3, 274 on A0..A3),
with ideal clocks. They are the ones that the early SRAM clock branch and the
hold cells in the pin-side strips are planned for. In shift mode the worst
setup path is ``core_rst_n`` through the test-mode reset bypass, at +4.45 ns
against its 9.5 ns bound.

The picture ``placed.png`` shows the logic in the centre, the capture
registers along the pin edges of the mask macros, and the accumulator
registers in the two channels. The pin-side strips are empty, as intended.

Not checked yet
---------------

- The scan chains are not stitched, so 3,699 scan inputs have no driver and
  the two scan-port false paths of the func mode match no path yet.
- Hold, the clock tree, the clock-trunk rule and detailed routing come with the
  next stages. The trunk script is in place for the routing stage.
- Reserved tracks are proven free of supply shapes at the floorplan. Signal
  wires on them are measured only on a routed database.
