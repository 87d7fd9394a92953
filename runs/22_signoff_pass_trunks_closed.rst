Run 22: sign-off passes with the trunk rule at zero
===================================================

``make signoff`` of commit 66f23a0 in a clone whose ``build/flow`` held the
flow results of the probe of run 20, with every source file dated before
them. The flow stages of 66f23a0 are those of that probe: pin columns with
the second pass at the tree stage, the trunks routed alone on Metal4 and
Metal5 in a session of their own after global routing, the other nets in the
detailed routing stage. ``make`` took those results (the trunk step found
every trunk routed and kept ``5_1_grt.odb``) and ran the three ECO rounds of
66f23a0, sign-off with ``--record``, our own checks, the views and the
integration trial, from 04:45 to 06:19. The views and the trial failed at
first because the clone lacked ``build/scan/chains.tsv``, which the scan
stitch writes at placement and which had not been copied with the flow
results; with that file copied from the clean clone of run 23 (equal to the
one of run 19, byte for byte) ``make views`` and ``make integration`` passed.

This is not one ``make signoff`` from a clean checkout: run 23 is.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - SRAM drivers sized up
     - clock pin drivers sized up
     - port register clocks moved
     - hold buffers
     - repair buffers
     - cells changed
     - nets routed again
     - trunks routed first
   * - 1
     - 51
     - 3
     - 1
     - 94
     - 59
     - 564
     - 717
     - 38, 8 of them for the rule; 0 violations
   * - 2
     - 1
     - 1
     - 0
     - 104
     - 15
     - 133
     - 128
     - 1; 0 violations
   * - 3
     - 0
     - 0
     - 0
     - 5
     - 3
     - 11
     - 8
     - 0

The port register of run 20 (``u_mask_store/capture_q[2][39]``, 0.541 ns after
the ECO's mean) moved to ``clknet_leaf_19_core_clk_regs`` in round 1.

Verdict
-------

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2711 s
   SIGNOFF PASS garwolin_vdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clone lay outside the project folder; CI
compares the lock. Setup slack +0.803 ns, hold slack +0.082 ns, port skew
0.192 ns at slow (limit 0.5), IR drop 0.20% (2.43 mV on VDD, 2.35 mV on VSS),
power 40.55 mW, 36,845 placed cells (macros and fillers aside), utilisation
54.5%, DRC and LVS clean on the kit decks. The figures are in
``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability
     - PASS: trunks 0, padding 0, reserved tracks 0 (and each rejects its damaged database)
   * - clocks
     - PASS at every corner and mode; SRAM lead at slow 0.943 to 1.159 ns; ``core_clk`` insertion at slow 2.056 / 2.277 / 3.691 ns (min / mean / max)
   * - TopMetal2, scan shift (eight chains), four-state reset, floorplan and scan
     - PASS
   * - views, integration trial
     - PASS; pixel setup slack 2.122 ns, result setup 3.039 ns at slow, pixel hold 0.293 ns, result hold 0.149 ns at fast

The spread of ``core_clk`` insertion at slow grew from 1.14 ns (run 19) to
1.64 ns: the latest registers sit behind trunk nets that run round a macro
and now keep to Metal4 and Metal5 (run 20). Sign-off limits the spread only
at registers on port paths, where it is 0.192 ns.
