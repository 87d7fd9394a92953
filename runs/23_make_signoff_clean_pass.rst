Run 23: make signoff of commit 66f23a0 from a clean clone
==========================================================

``make signoff`` of commit 66f23a0 in a fresh clone with an empty ``build/``,
started 04:40 and ended 06:48 (2 h 8 min), with no step by hand. It ran at
nice 10 beside run 22 on the same machine, 8 threads each.

Stages (``make`` log, seconds): global placement 349, resizing 60, detailed
placement 57, clock tree with pin columns 187, global route 518, detailed route
685 (the trunk pass ran before it, in a session of its own), final report
108, and three ECO rounds with sign-off's extraction of each input; sign-off
1,599 s of DRC among 28 checks.

The trunk pass ended with 0 violations on 639 trunks. The ECO rounds changed
564, 133 and 11 cells and routed 717, 128 and 8 nets again, as in run 22.
The final DEF and Verilog netlist are byte for byte those of run 22; the GDS
files differ and were not compared further.

Result
------

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clone lay outside the project folder; CI
compares the lock. Setup slack +0.803 ns, hold slack +0.082 ns, power
40.554 mW, excepted endpoints 1,329; ``runs/signoff.csv`` from its
``--record`` equals that of run 22.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability
     - PASS: clock trunks 0, padding 0, reserved tracks 0
   * - clocks (every corner and mode), TopMetal2
     - PASS
   * - scan shift (eight chains), four-state reset, floorplan and scan
     - PASS
   * - views, integration trial
     - PASS

``make signoff`` exited with status 0. This is the run that closes the block.
