Runs 32 and 33: the ECO counts fanout as sign-off does
======================================================

Run 33 is a probe of the ECO of commit d607f49 on the flow results of run 30,
whose routed, filled database (``base/6_final.odb``) the clean runs 29 and 30
gave byte for byte. Run 32 was ``make signoff`` of d607f49 in a clean clone; it
stopped after 10 minutes in global placement, since the placement's pin buffers
still call ``macro_pin_buffers::remote``, which d607f49 had removed. Commit
3b3128e restores it.

Cause
-----

Read on the input of run 30's first round (``base/6_final.odb`` with sign-off's
extraction), every signal net over the fanout limit of 8 was so by its antenna
diodes: 25 nets, none over 8 without them. OpenSTA gives the diode's pin the
kit's default fanout load of 1, while sign-off counts diodes as capacitance and
not as fanout. The zone buffers and repair buffers that each round put on such
nets got diodes of their own in the antenna session, which the next round again
took for fanout. Besides, repair ran with margins of 30% on slew and load on
every net, and buffered 76 nets in the first round; before the round, sign-off's
limits were broken only at 3 accumulator outputs (load 0.07 pF against 0.06 pF)
and at the two clock root buffers at fanout 16. And the macro pin buffers went
on all 27 accumulator pins whose nets reached another zone.

Change
------

- The round reads run-time copies of the standard-cell Liberty with
  ``fanout_load : 0`` on the antenna cell's input (``flow/eco/fanout_liberty.tcl``;
  ``tests/cases/fanout_liberty.tcl`` checks the copy of both corners and three bad
  inputs in CI).
- A macro pin is buffered only where it breaks a slew or load limit itself.
- Nets that the round has not changed, and that are within the limits on
  sign-off's extraction, are held from repair (dont_touch) while it runs, so that
  its margins apply only to nets with estimated routes.

Result
------

.. list-table::
   :header-rows: 1

   * - round
     - run 30
     - run 33, by kind
   * - 1
     - 146
     - 20: 2 clock fanout copies, 3 macro pin buffers, 3 repair buffers, 11 hold buffers, 1 resized
   * - 2
     - 37
     - 0
   * - 3
     - 20
     - 0
   * - together
     - 203
     - 20

Round 1 read hold slack -0.024 ns at fast, as in run 30; rounds 2 and 3 read
+0.025 ns and each found one endpoint under the hold margin of 0.03 ns, which
repair left. ``signoff run`` in the probe's clone (lock applied) gave
``SIGNOFF PASS garwolin_vdi: 30 passed``, and every own check passed (``make
own-checks``). Setup +1.472 ns, hold +0.026 ns, port skew 0.149 ns, power
38.20 mW (clock 14.84 mW), 35,471 placed cells, spread 0.357 ns at slow.
