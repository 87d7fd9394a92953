Run 29: make signoff of aa2c0f7, two clock buffers over the fanout limit
========================================================================

``make signoff`` of commit aa2c0f7 in a clean clone under the project folder,
with an empty ``build/``, started 11:44. Global route ran through on its first
attempt (no GRT-0183, no trunk lost its wide rule, the incremental routes left
no overflow), and the probe of run 28 with the same hooks gave the same figures
up to there.

.. code-block:: text

   SIGNOFF FAIL garwolin_vdi (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   13 of 19 items passed, 101 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_ahb_hclk/X 16 (at most 8), clkbuf_0_u_moments/clk_e6/X 16 (at most 8)
           note: antenna diodes count as capacitance, and not as fanout

Lock applied (the clone lay beside the lock) and passed. The two root buffers of
the ``ahb_hclk`` tree and of the ``clk_e6`` gate's branch came from the tree
builder with 16 loads each at 150 um buffer distance; the ECO's repair leaves
clock nets alone. Commit 963a897 gives such a buffer copies for the farther
loads in the ECO's first round; on this run's final database it found exactly
these two and left each at 8.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 29
   * - ``core_clk`` insertion at slow, min / mean / max (ns)
     - 2.056 / 2.277 / 3.691
     - 1.987 / 2.157 / 2.357
   * - spread at slow (``checks/clocks``, limit 0.5 ns)
     - 1.635
     - 0.370
   * - SRAM leads at slow (0.9 to 1.2 ns)
     - 0.943 to 1.159
     - 1.034 to 1.064
   * - clock-tree buffers and inverters
     - 1,623
     - 1,401
   * - sign-off ``clock_skew_ns``
     - 1.781
     - 0.404
   * - sign-off ``clock_power_mw``
     - 16.99
     - 14.80

The clock check passed at every corner and mode (spread 0.282 ns at fast, 0.314 ns
at typical).

ECO and repair
--------------

.. list-table::
   :header-rows: 1

   * - round
     - run 23
     - run 29, by kind
   * - 1
     - 564
     - 144: 27 macro pin buffers, 55 zone buffers, 50 repair buffers, 11 hold buffers, 1 resized
   * - 2
     - 133
     - 27: 20 zone buffers, 6 repair buffers, 1 hold buffer
   * - 3
     - 11
     - 11: 8 zone buffers, 3 repair buffers

The first round read hold slack -0.024 ns at fast on sign-off's extraction before
any change, and no SRAM input within 20% of its slew limit (0 drivers sized up,
51 in run 23). Most zone buffers split the AHB write-data nets, whose routed
fanout the ECO counts with their antenna diodes (``pinbuf_wdata_0`` drove 15
pins); sign-off counts diodes as capacitance only. The final netlist holds 293
hold buffers, delay cells named by the repair (1,262 in run 23). The repair logs
account for 150 of them, 130 at the tree stage, 8 at global route and 12 in the
ECO; where the other 143 came from was not traced.

Sign-off figures
----------------

Setup +1.474 ns, hold +0.031 ns, port skew 0.150 ns, power 38.18 mW, 35,719
placed cells, utilisation 53.9%, IR drop 0.21% (2.54 mV), DRC and LVS clean. The
own checks that had finished when this record was written passed: manufacturing
rules (trunks, padding and reserved tracks 0), clocks, TopMetal2.
