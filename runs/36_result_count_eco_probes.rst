Runs 36 to 38: the RESULT_COUNT ECO on release 1.1's database
==============================================================

Runs 36 to 38 are probes of the functional ECO of release 1.2 in the working
checkout, each on release 1.1's final database of run 34 (``eco/6_final.odb``,
copied from run 34's build). Each ran ``eco/result_count/run.sh`` at 8 threads
and then sign-off of ``signoff/garwolin_vdi_eco1.toml`` on its result. They
decided the three changes below before the release run.

Run 36: padding
---------------

The first attempt of run 36 (commit ef5c516) stopped in the antenna session with
DPL-0033: the padding check failed on 41 cells, the new flops and gates and the
existing ``host_rdata`` flops beside them. The ECO session had legalised the new
cells without the one-site padding of ``rules/placement_padding.tcl``, which the
antenna session applies. The ECO session now sources the rule before it
legalises. The second attempt routed and finished in 627 s:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - sign-off's extraction of the start
     - 81
   * - insertion, placement, repair, global route
     - 38
   * - detailed route
     - 212
   * - antennas and fill
     - 171
   * - final report and GDS
     - 125

Sign-off of the layout, timing and logic groups (18 groups with ``--only``, no
function group) passed all 18: ``cells_added`` 163, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 329, setup +1.483 ns,
hold +0.025 ns, power 38.311 mW (clock 14.870 mW), DRC 0, LVS clean.

The bench of the patched copy then found the fault of design review row T15: a
core reset that cuts a record short let the result port's beat registers load
the next beat while ``res_valid`` fell (``test=result_count_cut``, group ``cut
record``, "result port moved with res_valid low"). Release 1.1's RTL fails the
same case. Commit 3298eae gates ``advance`` with the core reset in the RTL patch
and adds one AND gate before the clock gate's enable in the ECO.

Run 37: names with '/'
----------------------

Run 37 (commit 3298eae) finished in 499 s and added 164 cells. Sign-off of every
group gave 30 passed and failed only ``record``, which has no figures of the ECO's
configuration until a run with ``--record``. Function, equivalence against the
resynthesised patched RTL, gate simulation, frozen items, timing, DRC and LVS all
passed. The views of the ECO's database (``make views-eco``) then failed:

::

   [WARNING STA-1650] .../garwolin_vdi_slow.spef line 207018, net eco_result_count/net_139 not found.
   drivers without parasitics: 69
   Error: timing_model.tcl, 77 ... does not annotate every loaded net

The delta's cells and nets were named ``eco_result_count/...``. OpenSTA reads the
'/' of a SPEF name as a path into a module instance, and no such instance exists.
New names under ``u_regs/`` and ``u_cdc/`` did resolve. Commit 88ac4cc names the
delta's cells and nets without '/'.

Run 38: the ECO's own checks
----------------------------

Run 38 (commit 88ac4cc) finished in 528 s with the same cells (16 flops, 16 ties,
120 delta gates, 12 repair buffers). On it ``make views-eco`` and
``make integration-eco`` passed. Two of our own checks failed on their damaged
inputs, not on the design:

- The four-state reset selftest applies release 1.1's damage (``res_valid`` loses
  its reset) to the patched copy, where the gated ``advance`` still clears
  ``res_valid`` in reset, so nothing was unknown. The 1.2 checks now take a damage
  that also removes the gate (``tests/cases/reset_xprop_no_reset_result_count.patch``).
- The lost-arc case of the view comparison looked for its moved ``pix_data[2]``
  constraints in the log, which lists only the largest moves. With the ECO's own
  moves at the top, it now reads the full list (``liberty_moved.tsv``).

With commit ce30dfb every own check on run 38's database passed: manufacturability,
clocks (spread 0.357 ns at slow), TopMetal2, scan shift through every chain with the
new flops, scan coverage (3,716 flops, each in a chain), four-state reset and its
selftest, floorplan and scan.

The view comparison with release 1.1 passed: pins, size, pin order and outline are
equal, and every port, arc and table of the six Liberty models is there. 761 figures
moved by more than 1%. The large ones are the AHB address and control setup
constraints (``ahb_haddr[2]`` at slow from 0.349 to 1.020 ns), through the slave's
new decode of word 8, and the clock-to-output of ``res_beat`` and ``res_valid`` (up
to +0.222 ns at slow), whose flops now also drive ``record_sent``.

CI (``.ci/run`` in a clean clone of 5ab34f2 with an empty HOME) passed 12 steps in
857 s, on a machine that was also running run 38 and a sign-off.

Not run here: sign-off of run 38 itself, which the release run repeats.
