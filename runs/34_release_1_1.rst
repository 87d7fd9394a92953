Runs 34 and 35: make signoff of 3b3128e, release 1.1
=====================================================

``make signoff`` of commit 3b3128e in a clean clone beside the lock, with an
empty ``build/``, started 15:52 at 8 threads, with no step by hand. Its flow
results up to the routed, filled database (``6_final.def`` and ``6_final.v`` of
the base variant) are byte for byte those of runs 29 and 30; global route ran
through on its first attempt. The ECO is the only change, and its rounds gave
exactly the figures of the probe of run 33.

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock applied and passed. ``make signoff`` exited with status 0 after 1 h 28 min
(15:52 to 17:20).

Stages
------

Seconds from the flow's logs: synthesis 17, floorplan 15, global placement 83
(pin buffers: 248 SRAM input nets, 126 write-data buffers), resizing 38,
detailed placement 37, tree stage 224, global route with repair 278, detailed
route 759 after the trunk pass, final report 109. The three ECO rounds with
their extractions and routes ran from 16:20 to 16:49, sign-off from 16:49 to
17:12 (DRC 1,408 s of it), then the own checks, the views and the integration
trial to 17:20.

ECO
---

.. list-table::
   :header-rows: 1

   * - round
     - run 23
     - run 30
     - run 34, by kind
   * - 1
     - 564
     - 146
     - 20: 2 clock fanout copies, 3 macro pin buffers, 3 repair buffers, 11 hold buffers, 1 clock driver resized
   * - 2
     - 133
     - 37
     - 0
   * - 3
     - 11
     - 20
     - 0
   * - together
     - 708
     - 203
     - 20, against a target of at most 100 (met)

Round 1 read hold slack -0.024 ns at fast on sign-off's extraction, and no
signal net over a limit apart from three accumulator outputs over the SRAM's
load limit, which got macro pin buffers. It held 34,229 unchanged nets from
repair. Rounds 2 and 3 read +0.025 ns and found nothing to change.

Hold buffers
------------

The final netlist holds 292 hold buffers (1,262 in run 23), counted in the
databases of each stage: 130 at the tree stage (``4_1_cts.odb``), 151 more at
global route (``5_1_grt.odb`` holds 281) and 11 in the ECO. The global route's
log ends with "Inserted 8 hold buffers" although its iteration table climbs to
116 buffers by iteration 150; the databases give the count above. The hold
margin there is 0.10 ns, and the worst endpoint stayed at +0.060 ns from
iteration 30 on, while the other endpoints under the margin were mended one by
one.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (release 1.0)
     - run 30
     - run 34
   * - setup, hold (ns)
     - +0.803, +0.082
     - +1.465, +0.033
     - +1.471, +0.026
   * - port skew (ns)
     - 0.192
     - 0.149
     - 0.149
   * - ``core_clk`` spread at slow (``checks/clocks``), min / mean / max (ns)
     - 1.635: 2.056 / 2.277 / 3.691
     - 0.352: 1.990 / 2.158 / 2.342
     - 0.357: 1.987 / 2.158 / 2.344
   * - SRAM leads at slow (ns)
     - 0.943 to 1.159
     - 1.034 to 1.065
     - 1.028 to 1.065
   * - sign-off ``clock_skew_ns``
     - 1.781
     - 0.384
     - 0.392
   * - power, clock network (mW)
     - 40.55, 16.99
     - 38.21, 14.83
     - 38.20, 14.84
   * - placed cells
     - 36,845
     - 35,761
     - 35,471

Utilisation 53.8%, IR drop 0.21% (2.54 mV), clock slew 126.8 ps, DRC and LVS
clean, 0 router violations. ``runs/signoff.csv`` is this run's ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability
     - PASS: clock trunks 0, padding 0, reserved tracks 0
   * - clocks (every corner and mode, spread 0.357 ns at slow), TopMetal2
     - PASS
   * - scan shift (4 x 463 and 4 x 462 flops), four-state reset, floorplan and scan
     - PASS
   * - views, integration trial
     - PASS (views and their five damage cases; trial with its two damage cases)

Each own check was also run on its damaged input and rejected it.

Run 35: release check
---------------------

``signoff run signoff/garwolin_vdi.toml --release -j 8`` with its own output
folder, in the project checkout, with ``build/`` pointing at the results of run
34 and ``runs/signoff.csv`` from its ``--record``, and ``signoff/pending``
removed, since nothing is left open. It ran from 17:25 to 17:44; the checkout
held this record and the README in their draft at the time, which touch neither
the design, the flow nor the checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 703 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS garwolin_vdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Runs 34 and 35 close release 1.1.
