Run 19: make signoff of commit 20301c1 from a clean clone
==========================================================

``make signoff`` of commit 20301c1 in a fresh clone with an empty ``build/``,
started 00:46 and ended 02:59 (2 h 12 min), with no step by hand. The flow
and the ECO of 20301c1 are those of run 18 (commit d42c0fc); the later
commits change documents only. Run 18 had reused the flow results of run 17;
this run built every stage again.

Result
------

.. code-block:: text

   SIGNOFF PASS garwolin_vdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clone lay outside the project folder; CI
compares the lock. The figures equal those of run 18 to the last digit:
setup slack +0.726 ns, hold slack +0.033 ns, power 40.297 mW, 16,939 timed
endpoints, and the ECO rounds routed 1,228, 53 and 8 nets again, as there.
The flow repeats at a fixed thread count.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability
     - FAIL: trunks 842, padding 0, reserved tracks 0
   * - clocks (every corner and mode), TopMetal2
     - PASS
   * - scan shift (eight chains), reset four-state, floorplan and scan
     - PASS
   * - views, integration trial
     - PASS

``make signoff`` therefore exits with status 2. The trunk rule is the only
open item; run 20 takes it up.
