Run 12: ECO on run 08, three rounds
===================================

``make eco`` ran its three rounds on the routed database of run 08, with the
fixes that run 11 called for: the antenna session writes the database ahead of
its extraction, sets the padding to zero ahead of the filler, and pin buffers serve
every macro pin whose net reaches another zone. A macro pin counts in the zone
just outside its edge (an earlier try counted a top-edge pin inside the macro's
row band, and buffered 758 pins in round 1 and 654 more in round 2; it was
stopped there).

.. list-table::
   :header-rows: 1

   * - step
     - round 1 (input run 08)
     - round 2
     - round 3
   * - hold WNS at slow / fast before, sign-off extraction (ns)
     - -0.182 / -0.121
     - +0.074 / -0.046
     - +0.116 / +0.068
   * - antenna cells removed from padding sites
     - 128
     - 0
     - 0
   * - clock leaf buffers moved / added
     - 15 / 10
     - 0
     - 0
   * - macro pin buffers
     - 266
     - 0
     - 0
   * - zone buffers
     - 47
     - 26
     - 6
   * - repair: buffers, resized cells, hold cells
     - 83, 15, 54
     - 54, 10, 16
     - 11, 2, 2
   * - nets routed again
     - 1,180 (615 trunks at the default rule)
     - 106
     - 22
   * - antenna cells added (padding sites held)
     - 92
     - 13
     - 1

No wire needed the probe for unreadable wires in rounds 2 and 3 (DRT-1010 did
not come back once the patches were kept). Each round took 14 to 16 minutes on
8 cores, with its sign-off extraction and GDS.

Sign-off
--------

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst u_mask_store/u_mask0/u_macro/A_DIN[15] 0.6753 ns (at most 0.5952)
   FAIL  drc    rule/NW.b: 357; rule/pSD.b: 133
   PASS  slack, clocks, routing, placement, antenna, grid, lvs, ir, power, gatesim, bench, coverage, mutants
   SIGNOFF FAIL garwolin_vdi (not signed off): 22 passed; failed: equiv, rtl, crossings, drc, slack, clocks, electrical, record

Setup slack +0.811 ns and hold slack +0.051 ns over both modes and all three
corners; cell area 586,490 um2; power 40.3 mW. The NW.b and pSD.b misses are
empty padding sites between flops, mended in run 13.

Equiv, rtl, crossings, slack, clocks and record also failed, each only on a
pending row of run 04 or run 08 that nothing fails under any more; those rows
are removed. The one slew miss is an SRAM data pin of M0 driven over 397 um by an
``sg13g2_buf_1`` that repair placed as a wire repeater in round 1. The last round
judged that net by its Steiner tree and left it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 12
   * - hold endpoints missing (fast)
     - 9
     - 0
   * - pins over slew limit (slow)
     - 101
     - 1
   * - pins over load limit (slow)
     - 81
     - 0
   * - clock pins over 150 ps (typical)
     - 35
     - 0
   * - clock trunk shapes below Metal4
     - 1,761
     - 937
   * - padding violations
     - 130
     - 0
   * - standard cells (ties included)
     - 35,645
     - 36,220

Own checks on run 12 (``checks/run_own_checks.sh``, scan shift, four-state
reset on the final netlist, floorplan check, views): all pass except the trunk
measurement. SRAM clock lead 0.915 to 1.157 ns at slow, ``core_clk`` insertion
2.005 to 2.964 ns at slow (skew 0.959 ns over all register pins, gated branches
included), IR drop 2.43 mV on VDD and 2.37 mV on VSS.
