Run 27: make signoff of 0bfcdb1 stopped in the global route stage's report
=========================================================================

``make signoff`` of commit 0bfcdb1 in a clean clone with an empty ``build/``,
started 11:06. Global route and repair on its parasitics ran through in 6 min,
with the incremental routes keeping their overflow, and no tree net lost its
wide rule. The stage then stopped in its own hook, before it wrote its
database:

.. code-block:: text

   clock report global_route: core_clk at slow, 3597 register pins, insertion 2.016 / 2.148 / 2.441 ns, spread 0.425 ns
   clock report global_route: late leaf clkbuf_sinks_5_net, 2 pins, 2.353 to 2.441 ns, driven by clkbuf_sinks_5 at (2403, 480)
   Error: global_route.tcl, 121 invalid command name "mean_clock_arrival"

The clock report had sourced sign-off's SDC helpers inside a procedure, so
``mean_clock_arrival`` landed in the report's namespace and the SRAM lead report
after it found no such command. The hook had been tried on the tree stage only.
Commit fe487f8 sources them at global scope, and the hook was run in
a session of its own on probe v9's database before the next run.

The report showed two more faults, both mended in the same commit:

- ``clkbuf_sinks_5`` took two registers off an upper tree net, one in the channel
  above ``A3`` and one behind it, and stood between them at the macro's edge, so
  its wire went round the macro (0.3 ns late). Registers on opposite sides of a
  macro now get a buffer each.
- The tree stage estimated SRAM leads of 0.985 to 1.099 ns, two of them 0.12 ns
  over the aim, since no tap came nearer. With the 0.04 to 0.11 ns that routing
  added in probe v9, ``u_acc2`` and ``u_acc3`` could have passed 1.2 ns. A line that
  still leads by more than the tolerance now gets up to three ``sg13g2_buf_2``
  stages in front of the pin.

The tree stage's estimate: spread 0.306 ns (1.973 / 2.082 / 2.279 ns), four
registers moved across a macro, 130 hold buffers.

Not run: detailed routing, the ECO, sign-off and every own check.
