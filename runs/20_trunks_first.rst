Run 20: clock trunks routed first, on Metal4 and Metal5 only
============================================================

Run 19 leaves 848 shapes below Metal4 on 211 of the 639 trunk nets, 526 of
them at ``sg13g2_buf_16/A``. Reading the routed database of run 18 (a
``build`` probe that sorts each shape to the nearest trunk pin and lists the
other nets' shapes over it) gave the cause at the pins we looked at: signal
nets of the same route held both Metal4 tracks over the buffer's input, and
the trunk, routed with them, dropped on the next free track and jogged on
Metal3.

Probes on the placement of run 17
---------------------------------

Each probe starts from the global route of run 17 and routes the trunks alone,
with the guides of every other net held back, in one detailed route.

.. list-table::
   :header-rows: 1

   * - trunk pass
     - shapes below Metal4
     - router violations left
   * - trunks alone, every layer, wide rule
     - 1,187
     - 0
   * - the same, then the other nets routed (same session)
     - 1,266
     - 0
   * - trunks alone, every layer, default rule
     - 524
     - 0
   * - trunks alone, Metal4 and Metal5 only, default rule
     - 0
     - 68, on 32 trunks

Routed alone on every layer a trunk still jogs: at the pin we looked at
(``clkbuf_2_3__f_gen_lane[0]...``) the global router had run the trunk's
Metal4 in the gcell column beside the pin, and the detailed router kept to
that guide and reached the pin on Metal3, with the Metal4 track over the pin
empty from 650 to 760 um. With the wide rule a Metal4 wire over a pin next to
a reserved track breaks the rule's spacing, so the pin access point's track
cannot be used. On Metal4 and Metal5 alone a trunk can reach a pin only by a
via stack; the 68 violations are shorts and spacing to the supply straps, at
the tree cells that the pin-column step had left under a strap (155 cells
found no free place within 16 sites).

Changes (commits d948f9d and ebe5a27)
-------------------------------------

- Pin columns, second pass: a stuck cell goes to the nearest place within 60
  sites with free tracks, over cells that are not tree cells, and the detailed
  placer moves those aside with every tree cell locked. On run 17's placement:
  155 moved, none left, at most 11.9 um of displacement, HPWL unchanged to
  the percent.
- The trunks are routed between global and detailed routing, alone and on
  Metal4 and Metal5 only, at the default rule. With the displaced cells the
  pass ends with no violation (213 after its first iteration). Commit d948f9d
  ran this pass inside the global routing session; run 21 showed that the
  router does not keep to the two layers there, and commit 66f23a0
  gives the pass a session of its own (probe: 0 shapes below Metal4).
- The other nets are routed in the detailed routing stage. When they followed
  the trunk pass in the same OpenROAD session, the first iteration reached
  10% after 34 min 46 s (3 min in run 17) and the probe was stopped; in a
  session of its own the stage took 12 min 13 s. The cause inside the router
  was not found.
- The detailed route of the signals took 8 trunks up again and routed them on
  lower layers (21 shapes). Each ECO round lists the trunks that break the rule
  on its input (``measure_rules.py --trunk-nets``) and routes them again with
  the changed trunks, first and alone on Metal4 and Metal5; a signal named in
  a violation with a trunk loses its wire, and a retry pass follows. The
  signals are then routed in a third session.

ECO on the probe
----------------

The probe continued with ``make eco`` on that first route (6 threads).

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - nets routed again
     - trunks routed first
     - trunk pass violations
     - trunk shapes after the round
   * - 1
     - 562
     - 716
     - 38 (8 of them for the rule)
     - 0
     - 0
   * - 2
     - 83
     - 81
     - 0
     - no pass
     - 0
   * - 3
     - 13
     - 7
     - 0
     - no pass
     - 0

Round 1 no longer routes every trunk again (1,228 nets in run 19), since the
first route leaves none with the wide rule. After each round the measurement
passes: trunks 0, padding 0, reserved tracks 0 (255 nets drive tree cells and
registers together and are judged as leaves, as the plan states). The
finish stage and the three rounds took 59 minutes on 6 threads.

Sign-off of the probe
---------------------

``signoff run`` (6 jobs, its own output folder) on the probe's final
database: DRC, LVS, IR, slack (setup +0.678 ns, hold +0.082 ns), power
(40.5 mW) and 23 other checks pass. Three fail:

- electrical: ``fanout13551``, a fanout buffer that the third round's repair
  had taken as ``sg13g2_dlygate4sd3_1`` (``sg13g2_buf_1`` and ``_2`` were
  barred), drives 435 fF of the routed AHB write-data net
  ``u_cdc/access_wdata[11]`` (limit 300 fF), and nine pins on it see 2.78 ns
  of slew (limit 2.51 ns).
- clocks: port skew 0.569 ns (limit 0.5) at
  ``u_mask_store/capture_q[2][39]``, the last flop of scan chain 7. Its branch
  runs through ``clknet_3_0_1_core_clk_regs`` and
  ``clknet_5_1_0_core_clk_regs``, trunk nets that run round a macro: 1,412
  and 1,330 um on Metal4 and Metal5 against 955 and 1,078 um in run 19, where
  795 um of the first ran on Metal3. The two stages are 0.31 ns slower.
- record: excepted endpoints 1,329 against the 1,341 recorded, since the
  probe ran without ``--record``.

Commit 610e352 answers the first two in the ECO: repair no longer takes the
delay cells as buffers, and a port register more than 0.40 ns after the mean
moves its clock pin to a leaf net of the same ungated tree within 80 um
(on the probe's database: 267 port registers read, this one moved to a leaf
0.036 ns before the mean).
