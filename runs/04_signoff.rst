Run 04: first full sign-off
===========================

The routed database of run 04 (RTL before commit dc780f0) was finished to GDS with
``make do-finish do-gds`` in a work folder of its own and taken through the whole
``signoff run`` in both modes and at the slow, typical and fast corners. Our own
measurements ran on the same database and GDS.

The first sign-off attempt stopped seven checks before they judged anything:

.. code-block:: text

   ERROR rtl   yosys exited with 1: final.v:92608: ERROR: Cannot add cell
               `\sram_clock_u_accumulator_u_acc0_u_macro_0' because a signal with the
               same name was already created
   FAIL  parasitics   42 of 35410 loaded nets have no or partial parasitics:
               sram_clock_u_mask_store_u_mask3_u_macro_4, ...

The SRAM clock hook named each repeater and the net it drives alike. The hook now
gives the net a ``_net`` suffix, and the scripted ECO ``flow/eco/rename_clashing_nets.tcl``
renamed the 42 nets of run 04 without touching a wire. The second attempt on the
renamed database took 27 minutes on 6 cores.

Verdict and misses
------------------

``SIGNOFF FAIL``. Every miss is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - cause
   * - lock, design, size, structure, placement, macros, grid, routing, antenna, parasitics, corners, constrained, exceptions, power, ir, drc, lvs, bench, coverage, mutants, gatesim, goals
     - pass
     - DRC and LVS clean on the kit's decks, IR drop within 3%, 38.5 mW in the workload
   * - equiv, rtl, crossings
     - fail
     - the layout predates the RTL of dc780f0, which adds ``u_cdc.ahb_ready_q``
   * - slack
     - fail
     - setup -0.472 ns on ``ahb_hresetn`` into the core's synchroniser (removed by dc780f0). Hold -0.126 ns at fast on 13 scan SCD pins, and -0.09 ns in shift from ``scan_in[0]``
   * - clocks
     - fail
     - clock pin slew 232 ps at typical (limit 150 ps) on 13 pins behind the accumulator capture gate
   * - electrical
     - fail
     - SRAM ``A_DIN`` slew 0.699 ns against 0.595 ns, accumulator ``A_DOUT`` load 84 fF against 64 fF, ``scan_in`` without port buffers
   * - sdc
     - fail, since mended
     - ``scan_out`` had an output delay and load in func with no budget given. The func SDC and the configuration now give it a nominal 1 ns, and ``--only sdc,constrained,exceptions`` on the same database passes
   * - record
     - error
     - ``runs/signoff.csv`` is not written yet

Figures of the run: setup slack -0.472 ns, hold slack -0.126 ns, cell area
564,410 um2, core 3,703,553 um2, wire length 2.56 m, power 38.5 mW, mutants
27 of 30 and 19 of 20.

Own measurements
----------------

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - clock trunks below Metal4 (``checks/manufacturability``)
     - 3,409 shapes
   * - padding
     - 122 cells
   * - reserved Metal4 and Metal5 tracks, with a minimum wire on each
     - 0
   * - TopMetal2 shapes and TM2.bR (``checks/topmetal2``)
     - 0 and 0
   * - floorplan and scan targets (``checks/floorplan_check.py``)
     - pass
   * - ``core_clk`` insertion at slow, routed
     - 1.30 / 1.45 / 1.75 ns (min, mean, max), skew 0.454 ns
   * - ``ahb_hclk`` insertion at slow
     - 0.29 / 0.30 / 0.32 ns, skew 0.021 ns
   * - SRAM clock lead at slow
     - 0.79 to 0.88 ns, below the window of 0.9 to 1.2 ns
   * - utilisation
     - 53.8%

The SRAM input hold measured by ``scripts/sram_hold.tcl`` on sign-off's own SPEF
reads -0.022 ns at slow on ``u_mask_store/u_mask3/u_macro/A_DIN[63]`` and +0.014 ns
at fast, with 108 hold buffers in the design. Sign-off's hold check at the slow
corner passes on the same database (its worst path is elsewhere, at +0.61 ns), so the
two disagree by at least 0.03 ns at that pin. The cause was not found.

The scan shift simulation (``checks/scan_shift/run.sh``) first failed on chain 3
of this database: the marker came out after 462 shifts where the chain file said 463.
The chain file was that of a later stitch, which had balanced the chains one flop
differently. The script now traces the chains of a stitched database from its ports,
and with the traced file all eight chains of run 04 shift, while the broken copy
fails on chain 5.

Not run
-------

The hand-off views were not written from this database.
