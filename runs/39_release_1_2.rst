Runs 39 and 40: release 1.2
===========================

Run 39 is ``make signoff`` of commit ce30dfb in a clean clone under /work, so
that the lock check applied, with an empty ``build/``. It rebuilt release 1.1,
signed it off, ran the RESULT_COUNT ECO on its final database and signed that
off, with our own checks, the views, the integration trial and the comparison of
the views on both databases. It exited with status 0 after 7,519 s (2 h 5 min).
Run 40 is ``signoff run signoff/garwolin_vdi_eco1.toml --release`` on run 39's
database, in the checkout.

Release 1.1, rebuilt
--------------------

``base/6_final.def`` and ``base/6_final.v`` of run 39 are byte for byte those of
runs 29, 30 and 34, and so are the final DEF and netlist after release 1.1's three
ECO rounds (``eco/6_final.def`` md5 cb2ce6a0..., ``eco/6_final.v`` md5 9f0ef03f...,
written by ``eco/result_count/run.sh`` into ``build/result_count/start.md5``).

::

   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on it, as in run 34.

The ECO
-------

The ECO's DEF and netlist equal those of probe run 38 byte for byte (md5
6047bef8... and 74b2b955...).

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - sign-off's extraction of release 1.1's database
     - 62
   * - insertion, placement, repair, global route
     - 30
   * - detailed route
     - 191
   * - antennas and fill
     - 28
   * - final report and GDS
     - 106
   * - together
     - 417

From the session's log::

   eco: core reset taken from net10125 for the register block
   eco: core reset taken from core_reset_n for the result port
   eco: 120 delta cells
   eco: 2 register block pins moved to register_write
   eco: 218 ungated core_clk leaves
   eco: chain link u_regs/count_q\[0\]\[2\]$_SDFFCE_PN0P_ -> u_regs/count_q\[0\]\[1\]$_SDFFCE_PN0P_
   eco: 0 resized cells of release 1.1 given their size back
   eco: cells added by kind: flops 16, ties 16, logic 120, buffers 12, hold buffers 0
   eco: wires of 84 changed nets removed

The flops went onto seven ungated leaves: five on ``clknet_leaf_102``, three on
``clknet_leaf_76``, two each on ``clknet_leaf_73``, ``clknet_leaf_84`` and
``clkbuf_sinks_12_net``, one each on ``clknet_leaf_90`` and ``clknet_leaf_101``.

Sign-off of the ECO
-------------------

::

   SIGNOFF PASS garwolin_vdi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; clock_tree: frozen.except allows 16 changes
   goals: cells_removed 0 (at most 0), cells_moved 0 (at most 0), cells_added 164 (at most 250), power_mw 38.312 (at most 38.4)
   cells_resized = 0, nets_rerouted = 332
   coverage: lines 100 % (334 of 334), branches 100 % (121 of 121)
   mutants: all 90 % (27 of 30), control 100 % (20 of 20)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, worst
     - +1.471 ns
     - +1.459 ns
   * - hold slack, worst
     - +0.026 ns
     - +0.025 ns
   * - port skew
     - 0.149 ns
     - 0.148 ns
   * - power
     - 38.203 mW
     - 38.312 mW
   * - clock network power
     - 14.839 mW
     - 14.872 mW
   * - placed cells
     - 35,471
     - 35,635
   * - utilisation
     - 53.8%
     - 53.9%
   * - wire length
     - 2,413,674 um
     - 2,431,558 um
   * - IR drop
     - 0.21%
     - 0.21%

Worst paths of each mode, from sign-off's reports of both configurations
(``eco/result_count/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - mode, check
     - release 1.1
     - release 1.2
   * - func, setup
     - +1.472 ns at slow, ``pix_sop`` to ``u_mask_store/u_mask2/enable_q``
     - +1.459 ns, the same path
   * - func, hold
     - +0.025 ns at fast, ``u_accumulator/gen_capture[1].capture_q[39]`` to ``u_accumulator/u_acc1/address_q[5]``
     - +0.025 ns, the same path
   * - shift, setup
     - +1.860 ns at slow, ``core_rst_n`` to ``u_mask_store/gen_weight[2].weight_q[11]``
     - +2.107 ns at slow, ``core_rst_n`` to ``u_mask_store/gen_weight[1].weight_q[13]``
   * - shift, hold
     - +0.025 ns at fast, as in func
     - +0.025 ns, the same path

The surviving mutants are 11 and 28, which survive on release 1.1's configuration as
well, and 13, new: ``res_beat == 2'd3`` in ``record_sent`` with its constant's bit 1
inverted, which counts a record at beat 1, two cycles early.

Own checks, views and trial on the ECO's database
-------------------------------------------------

- Manufacturability: trunks, padding and reserved tracks 0. Clocks: spread 0.357 ns at
  slow (1.987 to 2.345 ns), SRAM leads 1.029 to 1.066 ns. TopMetal2 0. Each also
  rejected its damaged input.
- Scan shift through every chain (4 x 463, 3 x 462, and chain 6 with 478), the broken
  chain caught; every one of the 3,716 scan flops in a chain.
- Four-state reset on the ECO's netlist, and its selftest on the patched copy.
  Floorplan and scan targets.
- ``VIEWS PASS`` with the five damaged cases rejected, ``INTEGRATION PASS`` (result
  setup slack 3.211 ns at ``res_beat[0]``, 3.384 ns at ``res_valid`` in release 1.1).
- The comparison with release 1.1's views: size, 299 pins, the pin order of 187 ports
  and the outline equal; 761 figures of the Liberty models moved by more than 1%
  (*Garwolin-VDI integration notes*, section Release 1.2). Both damaged cases rejected.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ends after
   * - release 1.1 to GDS (synthesis 0:22, placement 3:27, tree 7:32, global route 15:03)
     - 29:50
   * - release 1.1's three ECO rounds (10:56, 6:31, 6:55)
     - 54:12
   * - sign-off of release 1.1
     - 1:16:50
   * - own checks, views and trial of release 1.1
     - about 1:24
   * - the patched copy, its synthesis (ends 1:24:40), the delta, and the ECO (417 s)
     - 1:31:38
   * - sign-off of the ECO
     - 1:56:30
   * - own checks, views, trial and comparison of the ECO
     - 2:05:19

Run 40
------

``signoff run signoff/garwolin_vdi_eco1.toml --release`` on run 39's database, in
the checkout with ``runs/signoff.csv`` from run 39's ``--record``:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS garwolin_vdi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing is pending, and the repository has no ``signoff/pending``.

Not run
-------

- No ``--release`` run of release 1.1's configuration on run 39 (run 35 did so on
  run 34's database, which run 39 rebuilt byte for byte).
- Mutant 13 survives. A check that tells a count at beat 3 from one at beat 1 needs
  the core cycle in which a register read is taken, and the cycle in which BUSY
  clears, neither of which the interface note fixes. The bench does not rely on them.
