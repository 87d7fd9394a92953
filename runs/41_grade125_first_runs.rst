Runs 41 to 44: release 1.2 at 8.0 ns and the grade's global route
=================================================================

Runs 41 to 44 prepared the 125 MHz grade of release 2.0 in the working checkout,
each at 7 threads.

Run 41: release 1.2's database at 8.0 ns
----------------------------------------

Sign-off's parasitics and timing groups (``--only``) of
``signoff/garwolin_vdi_125.toml`` on release 1.2's final database of run 39 missed
setup on one endpoint:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 70 s
           fail setup/func/slow_1p08V_125C: -0.064403 ns (at least 0), pix_sop to u_mask_store/u_mask2/enable_q$_DFF_P_/D; 1 of 8340 endpoints miss, by 0.0644 ns in all
   PASS  electrical   19 of 19 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 106 s

``grade125/path_groups.tcl`` read the same SPEF by path group, each endpoint's worst
path in the first group that it matches (table in the plan, section Speed grade 125
MHz). The miss is a sizing fault: a ``sg13g2_nand2_1`` in ``u_pixel_in`` drives 125 fF
at a slew of 1.16 ns (0.93 ns) and a second ``sg13g2_nand2_1`` drives 54 fF (0.82 ns)
on the way to the far mask macro. Every other group passes at 8.0 ns, the mask SRAM
reads with the least slack (+0.485 ns). No RTL change was called for.

The same run's function group (lock, design, bench, coverage, mutants) on the grade's
design failed one bench run, ``test=result_count``, which stopped on its watchdog in
the clear sweep (design review row G7). Coverage and mutants could not run, since they
need every run to pass. The same run passed at 7.98 and 8.02 ns.

Run 42: release 1.x's floorplan and a wider channel
----------------------------------------------------

Two probes of the grade ran from synthesis through global route side by side: one with
release 1.x's channel of 150 um between ``A0`` and ``A1`` (and ``A2`` and ``A3``), one
with 200 um (202.5 um on the grid), through a parameter of the macro plan that was not
kept. The plan was reviewed while they ran (rows G1 to G6).

.. list-table::
   :header-rows: 1

   * - probe
     - setup at slow after the tree (placement parasitics)
     - congestion iterations
     - wide rule taken off
     - overflow after iteration 5
   * - 150 um
     - +0.101 ns
     - 13
     - none
     - 10,976, of which 3,400 on ``clknet_5_30_0_core_clk_regs``
   * - 200 um
     - +0.079 ns
     - 65, with the incremental routes
     - 2 trunks
     - 4,206, of which 3,400 on ``clknet_3_0_1_core_clk_regs``

In both, the iteration reports put nearly all overflow on a few wide-rule trunks
straight over an accumulator macro, where Metal4 is blocked:

.. code-block:: text

   (overflow 200, capacity 0, usage 200) at (2224.8, 885.6) on clknet_5_30_0_core_clk_regs

``clkbuf_5_30_0_core_clk_regs`` stood in the channel below ``A2`` (y = 763.6 um) and
drove seven leaf buffers in the gap above it (y = 975 to 1002 um). About 15 trunks of
each tree join an accumulator channel to the far side of a macro this way, release
1.2's too. ``grade125/mouth_usage.py`` read at most 51% of the horizontal tracks used
at the mouths once global routing had ended (Metal3 of the right channel, 200 of 392
tracks), with no overflow on any layer. The wider channel did not help, and it narrows
the gaps in front of the mask macros, so it was dropped.

Run 43: tree buffers moved round the macros
-------------------------------------------

The first grade run moved each tree buffer whose loads lay across a macro to its loads,
or to the inner edge of the macro column (9 buffers, up to 516 um). Global route still
routed trunks over the macros and stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_0_0_core_clk_regs
   [ERROR GRT-0183] Net clknet_5_1_0_core_clk_regs: heap underflow during 3D maze routing.

The moved buffers had made new trunks that turn round a macro corner near its edge.
The moves were dropped.

Run 44: trunks across a macro at the default rule
-------------------------------------------------

Global route ran again on the tree databases of runs 43 and 42 (150 um), with every
trunk whose driver and one of its loads lie on opposite sides of a macro (the box
between them overlaps the macro) at the default rule from the start
(``flow/hooks/trunks_across.tcl``):

.. list-table::
   :header-rows: 1

   * - database
     - trunks at the default rule
     - congestion iterations
     - wide rule taken off
   * - run 43
     - 24
     - 7
     - none
   * - run 42, 150 um
     - 26
     - 8
     - none

The grade keeps release 1.x's floorplan and tree and takes this rule. Run 45 is the
grade's full flow with it.
