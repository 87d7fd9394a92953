Run 21: make signoff of commit ebe5a27, stopped in the first ECO round
=====================================================================

``make signoff`` of commit ebe5a27 in a fresh clone with an empty ``build/``,
started 03:16. Commit ebe5a27 routes the clock trunks alone on Metal4 and
Metal5 from the post-global-route hook, that is inside the global routing
session, and adds the pin-column second pass and the ECO's trunk steps
(run 20).

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - note
   * - synthesis to placement
     - about 7 min
     -
   * - clock tree
     - 2 min 51 s
     - pin columns: 449 cells moved, second pass 155, none left
   * - global route with the trunk pass
     - 11 min 17 s
     - pass 1 min 54 s, ``0 violations``
   * - detailed route
     - 12 min 19 s
     -
   * - finish
     - 2 min 39 s
     -

The trunk pass reported no violation, but our measurement read 1,012 trunk
shapes below Metal4 on ``5_1_grt.odb`` right after it, and 1,017 after the
detailed route: in the global routing session the detailed router did not
keep to the two layers that the pass set. The same pass on the same kind of
global route in a session of its own gives 0 (run 20). Why the session
matters was not found.

The run was stopped 1 h 20 min in, during the first ECO round, because the
sign-off of the probe of run 20 had shown two misses that the ECO of
ebe5a27 would leave (commit 610e352). Continuing on its flow results
(``git pull`` to 610e352 in the same clone, ``make signoff`` again) stopped at
once: sign-off's extraction of the input found 4 trunk nets with no or only
partial parasitics (``clknet_0_gen_sum[1].u_sum/sum_clk``,
``clknet_3_2_1_u_accumulator/record_clk``,
``clknet_2_3_0_u_accumulator/record_clk``, ``clknet_6_34_0_core_clk_regs``),
so the detailed route had left them open; the flow's own route stage had not
reported it. Commit 66f23a0 moves the pass into a session of its own between
global and detailed routing.
