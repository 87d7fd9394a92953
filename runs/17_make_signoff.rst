Run 17: make signoff from a clean checkout
==========================================

``make signoff`` ran in a clean clone of commit 466c0fb with an empty
``build/``, on 8 threads: synthesis, the flow to GDS, the three ECO rounds,
sign-off with ``--record``, our own checks, the views and the integration
trial, with no hand step. It took 2 h 23 min and ended with status 2, because
sign-off failed on two checks and the trunk measurement failed.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis and floorplan
     - 1 min
   * - placement (global placement 4:52)
     - 7 min
   * - clock tree, with the trunk pin columns
     - 3:30
   * - global route
     - 16:56
   * - detailed route
     - 23:50
   * - finish and report
     - 3 min
   * - three ECO rounds, each with sign-off's extraction of its input
     - 43 min
   * - sign-off (DRC 35 min of it)
     - 38 min
   * - own checks, views, integration trial
     - 10 min

Verdict
-------

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mask_store/u_mask1/u_macro/A_DIN[16] 0.7624 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout13483/X 396.6 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 150.75 ps (at most 150), u_accumulator/prefetch_q[43]$_SDFF_PN0_/CLK; 1 of 3701 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL garwolin_vdi (not signed off): 26 passed; failed: clocks, electrical

The same three misses show in both modes and, for the load, at every corner.
Setup slack is +0.775 ns (shift, slow) and hold slack +0.081 ns (fast), DRC
and LVS are clean on the kit decks, IR drop is 0.20%, power 40.3 mW and
utilisation 54.4% with 36,744 placed cells.

Causes
------

- The SRAM input and the load miss sit behind ``sg13g2_buf_1`` repeaters that
  repair added in the last ECO round. Each round reads every SRAM input on
  sign-off's extraction and sizes up a weak driver (46, 20 and 8 drivers in
  the three rounds), but the repeaters that repair adds in the same round are
  judged on its Steiner trees only, and no round follows the third. The
  ``sg13g2_buf_1`` behind ``fanout13483`` drives 397 fF against its 300 fF
  limit.
- The clock pin is one of two registers that the tree stage moved behind
  ``clkbuf_sinks_3``, an ``sg13g2_buf_4``, because their tree net ran 233 um
  to its next level. The two registers lie on either side of an accumulator
  macro, so the first ECO round gave the far one a buffer of its own
  (``clkbuf_eco1_0``), and the ``sg13g2_buf_4`` now drives that buffer across
  the macro besides its own register.

Commit d42c0fc lets repair's repeaters start at ``sg13g2_buf_4`` in the ECO,
and sizes up a buffer that drives a register clock pin above 0.18 ns at slow
on sign-off's extraction (run 18).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 17
   * - clock trunks, shapes below Metal4
     - 937
     - 709
   * - padding, reserved tracks, TopMetal2 and TM2.bR
     - 0
     - 0
   * - SRAM clock lead at slow (ns)
     - 0.915 to 1.157
     - 0.930 to 1.122
   * - core_clk register insertion at slow (ns)
     - 2.005 to 2.964
     - 1.995 to 3.128
   * - scan shift, four-state reset, floorplan and scan check
     - pass (run 12)
     - pass
   * - views, integration trial
     - views pass
     - pass

The trunk count fell by 24% with the pin columns of the tree stage (run 16).
Nets that drive tree cells and registers together: 255, down from 273, with
one more than 100 um long (``clkbuf_sinks_3_net`` is one of them, since an
antenna cell sits on it).

Clock spread
------------

The clock check now lists the gated branches at each end of the spread. The
late end is the branch of ``u_accumulator/gen_capture[0].u_gate``, 64
registers at 2.768 to 3.128 ns, about 0.6 ns after the mean of 2.206 ns. The
early end is the branch of ``gen_capture[3].u_gate`` at 1.995 ns, with the
record and pixel-input branches at 2.08 ns. The ungated registers span 2.043
to 2.512 ns. In this run the first ECO round moved five leaf buffers of the
late branch across the accumulator macro to their registers and added two, so
its registers hang on the longest trunk detour. Hold repair put 45, 14 and 1
hold buffers in the three rounds, first on the scan paths of that branch
(``gen_capture[0].capture_q[*]/SCD``). Balancing that branch was not tried.

Not run
-------

``signoff run --release`` was not run on this database, since the plain run
failed.
