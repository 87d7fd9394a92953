Run 30: make signoff of 963a897, release 1.1
============================================

``make signoff`` of commit 963a897 in a clean clone beside the lock, with an
empty ``build/``, started 13:15 at 8 threads, with no step by hand. Its flow
results up to the routed, filled database are byte for byte those of run 29
(``6_final.def`` and ``6_final.v`` of the base variant); the ECO's new clock
fanout step is the only change.

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock applied and passed. Sign-off took 29 min, DRC 1,648 s of it.

Stages
------

Seconds from the flow's logs: synthesis 20, floorplan 17, global placement 97
(pin buffers: 248 SRAM input nets, 126 write-data buffers), resizing 36,
detailed placement 31, tree stage 228, global route with repair 281 (first
attempt, no overflow left), detailed route 783 after the trunk pass, final
report 106; the three ECO rounds with their extractions and routes ran from
13:42 to 14:20, sign-off from 14:20 to 14:49, then the own checks, the views and
the integration trial.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (release 1.0)
     - run 30
   * - ``core_clk`` insertion at slow, min / mean / max (ns)
     - 2.056 / 2.277 / 3.691
     - 1.990 / 2.158 / 2.342
   * - spread at slow (``checks/clocks``, limit 0.5 ns)
     - 1.635
     - 0.352
   * - spread at typical and fast
     - 1.175 and 0.886
     - 0.299 and 0.271
   * - SRAM leads at slow (0.9 to 1.2 ns)
     - 0.943 to 1.159
     - 1.034 to 1.065
   * - ``ahb_hclk`` spread at slow
     - 0.009
     - 0.020
   * - clock-tree buffers and inverters
     - 1,623
     - 1,403
   * - sign-off ``clock_skew_ns``
     - 1.781
     - 0.384
   * - sign-off ``clock_power_mw`` of ``power_mw``
     - 16.99 of 40.55
     - 14.83 of 38.21

``ahb_hclk``'s root buffer drove 16 loads; the ECO gave it a copy, which moved
its spread from the 0.017 ns of run 29 to 0.020 ns.

ECO
---

.. list-table::
   :header-rows: 1

   * - round
     - run 23
     - run 30, by kind
   * - 1
     - 564
     - 146: 2 clock fanout copies, 27 macro pin buffers, 55 zone buffers, 50 repair buffers, 11 hold buffers, 1 resized
   * - 2
     - 133
     - 37: 25 zone buffers, 12 repair buffers
   * - 3
     - 11
     - 20: 18 zone buffers, 2 repair buffers
   * - together
     - 708
     - 203, against a target of at most 100 (open)

The first round read hold slack -0.024 ns at fast on sign-off's extraction and
sized up no SRAM driver (51 in run 23). The final netlist holds 292 hold buffers
(1,262 in run 23).

Sign-off figures
----------------

Setup +1.465 ns, hold +0.033 ns, port skew 0.149 ns, power 38.21 mW, 35,761
placed cells, utilisation 53.9%, IR drop 0.21% (2.54 mV), clock slew 126.9 ps,
DRC and LVS clean, 0 router violations. ``runs/signoff.csv`` is this run's
``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability
     - PASS: clock trunks 0, padding 0, reserved tracks 0
   * - clocks (every corner and mode, spread 0.352 ns at slow), TopMetal2
     - PASS
   * - scan shift (4 x 463 and 4 x 462 flops), four-state reset, floorplan and scan
     - PASS
   * - views, integration trial
     - PASS (views and their four damage cases; trial with its two damage cases)

``make signoff`` exited with status 0 after 1 h 44 min (13:15 to 15:02). This run closes
release 1.1.
