Runs 49 and 50: the clock trunk rule on every tree net
=====================================================

The requirements' first manufacturability rule puts every clock net from the root to the
last buffer level on Metal4 and Metal5. Until commit da0ee25 the rule script and its
measurement took a net that drives tree cells and register or macro clock pins together
as a leaf (design review row U1). Run 49 probed a fix that took every such net as a
trunk, at commits da0ee25 and 345d552. It showed that every one of these nets drives, as
tree cells, only the tree builder's dummy loads, so the rule became a level test at
commit fc2d97b, and run 50 built and signed off the three databases with it. Both ran in
the checkout's ``build/`` on this machine, which held no earlier results, at 8 threads for
release 1.x and 7 for the grade.

Run 49: every net with a tree cell as a trunk
---------------------------------------------

Release 1.1
~~~~~~~~~~~

Release 1.1 is rebuilt as the chip holds it (``VDI_TRUNKS_AS_RELEASE_1_1``,
``flow/hooks/trunk_rule.tcl``; its ECO rounds pick jogs with ``--mixed-as-leaves``). Its
final DEF and netlist came out with the md5 sums of runs 34, 39 and 47 (``cb2ce6a0``,
``9f0ef03f``). The measurement of commit da0ee25 rejected it:

.. code-block:: text

   clock trunks: 1216 nets from ahb_hclk core_clk, 704 trunk nets, 704 of them routed
   clock trunks: 235 trunk nets also drive register or macro clock pins, 235 of them with a violation
   clock trunks: 5075 violations

Before its ECO rounds (``base/6_final.odb``) it was 702 trunks, 235 of them with register
pins, and 5,085 violations.

Release 1.2: metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table of release 1.2 keeps release 1.1's placement and clock tree, so the
ECO may only route again. Each attempt listed the 235 trunks that break the rule on
release 1.1's database and removed their wires after the RESULT_COUNT session.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - attempt
     - what the trunks got
     - outcome
   * - 1
     - new guides from an incremental global route with the trunk layer range, then the
       trunk pass alone on Metal4 and Metal5
     - the guides stayed on Metal1 to Metal3: the incremental router rerouted 0 nets,
       with the nets' type set inside or before the session, with each driver pin
       disconnected and connected again, and with the wire removed before the session
       (a test session on one net). The trunk pass was stopped after a few minutes once
       the guides were seen.
   * - 2
     - as 1, and the wires of the 2,778 signal nets within 0.5 um of a trunk pin removed
       (``flow/eco/trunk_clearance.py``)
     - stopped after 12 minutes in the trunk pass, on the same guides
   * - 3
     - guides of their own in whole gcells: a Metal5 spine on the median pin's row, a
       Metal4 rib from each pin, Metal1 to Metal3 cut to each pin
       (``flow/eco/trunk_guides.tcl``), with the signal wires cleared as in 2
     - 4,251 guides cut to pins, no net kept whole. The trunk pass of 325 trunks (the 235
       and 90 plain trunks whose wires were cleared) ran in stubborn tiles, one thread
       busy, for over 20 minutes and was stopped. 312 pins of the 235 trunks have no free
       Metal4 track over them.
   * - 4
     - as 3, and each trunk with a pin under no free Metal4 track routed with the signals
       on every layer (175 trunks)
     - the trunk pass routed 150 trunks with 0 violations; the ECO took 1,108 s. The
       measurement then read 1,061 shapes on 160 trunks.
   * - 5
     - as 4, with the trunk pass stopping after three iterations (commit 345d552)
     - the same: 1,061 shapes on 160 trunks, 1,097 s. This is release 1.2's database.

Every one of the 160 trunks has a pin under no free Metal4 track: 304 pins, of which
229 are register clock pins, 58 tree-cell pins and 17 antenna diodes, under a supply
strap or a reserved track. No via stack lands on such a pin, so a wire below Metal4
reaches it. The frozen table keeps those cells in their places, and a buffer that took
the registers off the trunk would change the clock tree and, at one a net, take the
cells added past the target of 250.

Grade: a new layout with the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is laid out anew with the corrected rule script. At the tree stage 2,516 cells
had trunk pins, tree cells and registers on trunks (release 1.1's tree stage: 1,226, all
tree cells); 875 had no
free Metal4 track over a trunk pin, 694 moved along their rows, 180 more moved over
other cells, and 1 was left. Global route needed 9 congestion iterations with no
overflow; 672 nets were trunks. The trunk pass routed all 672 alone with 0 violations.
After the signals' route the measurement read 789 shapes on 29 trunks (26 of them with
register pins), since the signals' route takes some trunk wires up again.

The first ECO round, with the tree nets' signal guides, ran in the trunk pass's
stubborn tiles for 35 minutes (49 trunks) and was stopped; with trunk guides on every
unrouted trunk that lacked them and the pass capped at three iterations it ended with 5
violations in 2.5 minutes. The rounds then left 1 trunk, then 1:
``clknet_4_15__leaf_u_pixel_in/clk_e2``, 53 shapes. The second round's antenna repair put
a diode on it under no free Metal4 track, so the net goes to the signals' route on every
layer, where it runs on Metal2 and Metal3 beside blocked Metal4 columns. Moving the
diode, or splitting the net's registers off it, was not tried.

Dummy loads
~~~~~~~~~~~

Every one of the 160 trunks left on release 1.2's database, and the grade's last one,
drives, besides its registers, only cells that the tree builder adds as dummy loads
(``clkload`` cells: 113 ``sg13g2_inv_1``, 46 ``sg13g2_inv_4``, 30 ``sg13g2_buf_8``, 23
``sg13g2_buf_16``, 21 ``sg13g2_inv_2`` and others over the 235 nets), whose outputs drive
nothing. Such a cell forms no tree level, so the net is at the last buffer level, a leaf,
and the rule does not reach it. No net of release 1.1's or release 1.2's database drives
a cell with a load of its own and a register together. Commit fc2d97b therefore takes a tree cell as a level
only when its output drives a load, in the rule script and in the measurement, and takes
the metal ECO out of release 1.2's build; its scripts stay in ``flow/eco/`` and run at
commit 345d552.

Run 50: the level test
----------------------

Commit fc2d97b, in the checkout's ``build/``: release 1.1 and the RESULT_COUNT ECO in the
steps of ``make signoff``, the grade by ``make grade-eco`` beside them, then the sign-off
and checks targets of ``make signoff`` one by one. Release 1.1's sign-off ran on the same
database earlier in the session, at commit da0ee25, whose changes do not reach sign-off.

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS garwolin_vdi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN garwolin_vdi_125 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

- Release 1.1: final DEF and netlist ``cb2ce6a0`` and ``9f0ef03f``, as in runs 34, 39 and
  47. 469 trunk nets, 0 that drive a next level and a register, 235 leaves with dummy
  loads, 0 violations.
- Release 1.2: the ECO took 481 s (extraction 79 s, ECO session 38 s, detailed route
  220 s, antennas and fill 34 s, final report and GDS 110 s), and its DEF and netlist are
  run 39's (``6047bef8``, ``74b2b955``). Trunks as in release 1.1.
- Release 2.0: laid out anew with the level test. At the tree stage 1,192 cells had trunk
  pins, 512 without a free Metal4 track, 371 moved along their rows and 141 over other
  cells. Global route: 431 trunks, 24 of them across a macro at the default rule, 6
  congestion iterations, no overflow; the trunk pass routed all 431 with 0 violations. ECO
  round 1 rerouted 5 trunks that the signals' route had taken up and changed 11 cells and
  56 nets, round 2 added one hold buffer, and round 3 changed nothing. Final: 434 trunks,
  2 of them with registers (``clknet_5_15_0_core_clk_regs``, ``clknet_5_27_0_core_clk_regs``),
  241 leaves with dummy loads, 0 violations.

.. list-table:: Release 2.0, run 47 against run 50
   :header-rows: 1

   * - figure
     - run 47
     - run 50
   * - setup at slow, func and shift
     - +0.210 and +0.745 ns
     - +0.371 and +0.433 ns
   * - hold at fast
     - +0.045 ns
     - +0.033 ns
   * - power, clock network
     - 42.23 mW, 16.38 mW
     - 42.26 mW, 16.41 mW
   * - placed cells
     - 35,431
     - 35,460
   * - ``core_clk`` spread and SRAM lead at slow
     - 0.377 ns, 0.992 to 1.118 ns
     - 0.376 ns, 0.967 to 1.115 ns
   * - Liberty figures moved by more than 1% against release 1.2
     - 8,158
     - 8,345

Every own check passed on the three databases, each also on its damaged input, among
them the trunk measurement on a copy with a register's clock pin moved onto a trunk that
feeds a next level and a Metal2 wire on it (0 violations on each database; 1 on the copies
of releases 1.1 and 1.2, 9 on the grade's). The views, the integration trials, the view
comparisons and the grade's bench at 7.98 and 8.02 ns passed. ``signoff run --release``
was not run again. CI (``.ci/run``) passed 17 steps in 871 s in a clean clone of fc2d97b
with an empty HOME.
