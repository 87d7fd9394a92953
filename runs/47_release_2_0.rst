Runs 47 and 48: release 2.0
===========================

Run 47 is ``make signoff`` of commit b3bf015 in a clean clone under ``/work``, beside the
lock, with an empty ``build/``. It took 8,140 s (2 h 16 min) and exited with status 2.

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS garwolin_vdi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN garwolin_vdi_125 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
   make[1]: *** [Makefile:403: signoff-grade-own] Error 1

The only failing step is the grade's verdict, which ``make signoff`` counts as a failure
because it is not SIGNOFF PASS. Its open items are all the locked bench's
``test=result_count`` at 8.0 ns (design review row G7):

.. code-block:: text

   fail run/test=result_count,cases=cases: BENCH FAIL, after: ERROR at 10000000.000 ns in clear sweep: watchdog: the run did not finish within 10.0 ms of simulated time

Release 1.1's final DEF and netlist had the md5 sums of runs 34 and 39 (``cb2ce6a0``,
``9f0ef03f``), and the ECO of release 1.2 gave the DEF and netlist of run 39
(``6047bef8``, ``74b2b955``) in 414 s. Every own check passed on all three databases:
manufacturability rules, clocks and their damaged cases, TopMetal2, scan shift and
coverage, four-state reset, floorplan targets, views and their cases, the integration
trials, the view comparisons, and the grade's bench at 7.98 and 8.02 ns with its damaged
copy.

Wall time
---------

The grade ran at 7 threads beside release 1.1 at 8, from the start of the run:

.. list-table::
   :header-rows: 1

   * - step
     - release 2.0
     - release 1.1 and 1.2
   * - synthesis to GDS
     - 1,717 s (timed flow steps 1,651 s, detailed route 912 s)
     - 1,808 s
   * - ECO rounds
     - round 1 769 s, rounds 2 and 3 found nothing and took 562 s together; build done at 3,048 s
     - three rounds, done at 3,453 s, then the RESULT_COUNT ECO in 414 s
   * - sign-off, own checks, views and trials
     - from 3,870 s, beside release 1.x's
     - to 8,140 s

Grade
-----

- Global route passed at the first attempt: 24 trunks at the default rule, 7 congestion
  iterations, no rule taken off, no overflow. 14 tree buffers moved round the macros.
  Setup at slow was +0.100 ns after the tree on the placement estimate, and -0.239 ns at
  global route before repair, +0.097 ns after it.
- ECO round 1 started at +0.236 ns setup and +0.051 ns hold on sign-off's extraction,
  added 5 buffers at SRAM outputs and 3 clock buffers for fanout, and rerouted 52 nets.
  Rounds 2 and 3 changed nothing and ended after their repair step.
- Sign-off: setup +0.210 ns (func, slow, ``pix_sop`` to ``u_mask_store/u_mask3/enable_q``),
  +0.745 ns (shift); hold +0.045 ns at fast; power 42.23 mW with 16.38 mW in the clock
  network; IR drop 0.22%; 35,431 placed cells, 53.8% utilisation; DRC 0; LVS clean;
  frozen ports, pins, pin order and outline unchanged against release 1.2.
- Own checks: ``core_clk`` spread 0.377 ns at slow, SRAM lead 0.992 to 1.118 ns, eight
  chains of 464 and 465 flops, manufacturability rules and TopMetal2 at 0.
- Integration trial at 8.0 ns: pixel setup +0.854 ns, result setup +1.591 ns, hold
  +0.193 and +0.142 ns.

Path groups at 8.0 ns on each database's sign-off extraction (``make grade-path-groups``,
run after the clean run in the checkout on run 47's build, since the target had been
dropped from the Makefile of b3bf015), setup at slow:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2: failing, worst
     - release 2.0: failing, worst
   * - pixel input
     - 1, -0.064 ns
     - 0, +0.210 ns
   * - result output
     - 0, +1.675 ns
     - 0, +1.571 ns
   * - mask SRAM reads
     - 0, +0.485 ns
     - 0, +0.505 ns
   * - SRAM inputs
     - 0, +4.245 ns
     - 0, +3.996 ns
   * - accumulator
     - 0, +1.039 ns
     - 0, +1.363 ns
   * - running sum
     - 0, +2.491 ns
     - 0, +2.339 ns
   * - crossings (8.0 ns bound)
     - 0, +4.590 ns
     - 0, +3.829 ns
   * - other register to register
     - 0, +0.381 ns
     - 0, +0.856 ns

Run 48
------

Run 48 is ``signoff run signoff/garwolin_vdi_125.toml --release`` in the checkout on run
47's database (798 s). At a release pending rows do not count:

.. code-block:: text

   SIGNOFF FAIL garwolin_vdi_125 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Lock, record (19 of 19 figures within 2% of run 47's) and goals passed.

Not run: the integration trial's damaged cases on the grade's views, and coverage and
mutants of the grade, which the open bench run stops.
