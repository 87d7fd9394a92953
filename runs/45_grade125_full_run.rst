Runs 45 and 46: the grade's first full run, and the tree round the macros
========================================================================

Run 45: synthesis to sign-off
-----------------------------

Run 45 is ``make grade-eco`` of commit 32fca4d's flow in the working checkout at 7
threads, then ``make signoff-grade-checks``. The flow took 1,582 s from synthesis to
GDS (timed steps of the flow's logs) and 3,338 s with the three ECO rounds.

- Global route passed at the first attempt: 26 trunks across a macro took the default
  rule, the router needed 8 congestion iterations and took no rule off, and no layer
  overflowed. ``grade125/mouth_usage.py`` read at most 195 of 392 Metal3 tracks and
  155 of 302 Metal5 tracks used at the channel mouths (right channel), with no overflow
  on any layer.
- Setup at slow on the flow's global-route estimate was -0.227 ns before repair and
  +0.101 ns after it. The detailed route ended with 0 violations in 16 min.
- ECO round 1 started at +0.279 ns setup and +0.050 ns hold on sign-off's extraction
  and changed 10 cells (6 buffers, 4 resized) and 50 nets. Round 2 added one buffer at
  an SRAM output. Round 3 found nothing to change and ended after its repair step:

  .. code-block:: text

     eco: 0 cells new, resized or moved
     eco: wires of 0 nets removed
     round.sh: grade125_eco changes nothing, so build/flow/results/ihp-sg13g2/garwolin_vdi/grade125_eco2 is its output

Sign-off gave 25 passed. Bench, coverage, mutants and gatesim failed on
``test=result_count`` alone (design review row G7). One more check failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 89 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_accumulator/u_acc2/u_macro/A_DOUT[32] 64.04 fF (at most 64)

Setup +0.236 ns, hold +0.046 ns, power 42.315 mW, DRC and LVS clean, frozen items
unchanged. The last round's violator report on sign-off's extraction of the same
database had not listed that pin. The grade's rounds now judge SRAM outputs 2% below
their load limit.

Among the own checks, the ``core_clk`` spread failed:

.. code-block:: text

   core_clk: 3613 register clock pins, insertion min 1.812 mean 2.042 max 2.411 ns, skew 0.599 ns
   core_clk: insertion spread 0.599 ns at slow, limit 0.5 ns  VIOLATION

The latest registers were the pin and capture registers of ``u_mask2`` in the gap
below ``u_acc1``. Their clock passed ``clkbuf_3_0_1``, ``clkbuf_3_0_2``, ``clkbuf_4_0_0``
and ``clkbuf_5_1_0``, which the tree builder had left alternately in the channel above
``u_acc1`` and in the gap below it, so each link ran out through the mouth and back
(0.225, 0.236 and about 0.17 ns of wire delay on three links, against about 0.11 ns for a
short one). The clock check's damaged case for the slew limit also failed: its weak
buffer lay behind a clock gate, and the routed wire no longer started on the swapped
cell's output pin. The case now takes a buffer of the ungated tree and keeps the pin in
place, and then reads 0.710 ns against the planted 0.5 ns. The lost-arc case of the view
comparison expects a move of exactly 0.05 ns, which holds only against the grade's own
views, so it now runs on those. The other own checks passed: manufacturability rules 0,
TopMetal2 0, eight chains of 464 and 465 flops that all shift, four-state reset,
floorplan targets, views, integration trial (pixel setup +0.856 ns, result setup
+1.762 ns) and the pins, pin order and outline equal to release 1.2's.

Run 46: tree buffers round the macros
-------------------------------------

Run 46 repeated the tree and global-route steps on run 45's placement with
``trunks_across::place_buffers``, which moves each tree buffer inside a macro column
whose wires go round a macro to the side where its routed wires to its driver and
loads are shortest. A first version counted the other loads of the input net as
neighbours and pulled a one-register buffer away from its register (spread 0.607 ns at
global route). With the driver of the input net and the loads of the output net alone:

.. list-table::
   :header-rows: 1

   * - figure
     - run 45
     - run 46
   * - tree buffers moved
     - 0
     - 14
   * - ``core_clk`` spread at slow, after the tree (placement estimate)
     - 0.341 ns
     - 0.341 ns
   * - ``core_clk`` spread at slow, global route estimate
     - 0.521 ns
     - 0.371 ns
   * - trunks at the default rule, congestion iterations
     - 26, 8
     - 24, 7
   * - setup at slow after repair at global route
     - +0.101 ns
     - +0.097 ns

The release run takes the moves.
