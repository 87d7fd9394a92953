Run 10: placement regions in front of the accumulators
======================================================

In run 08, 182 connections to the accumulator pins came from cells behind
their macro (57 on A0, 91 on A1, 25 on A2, 9 on A3), because global placement
spread part of each accumulator datapath into the strips between the
accumulator and mask macros. Those nets run round the macro, up to 1.4 mm
(``A_DIN[40]`` of A1: pin at y = 610 um on the top edge, pin register at
y = 469 um below the macro, 1.83 ns of slew against 0.595 ns).

Run 10 placed the 136 to 138 cells on each accumulator's pins into an
inclusive region that reached from the pin edge to the middle of the channel,
ahead of global placement. Global placement of the groups did not converge:

.. code-block:: text

   530 |   1.4796 |  2.265122e+06 |   +0.00% |  3.27e-02 |  (group_u_accumulator_u_acc1_u_macro)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The group overflow stayed at 1.43 to 1.50 for 500 iterations. The regions were
dropped, and the ECO of run 11 buffers the pins instead
(``flow/eco/macro_pin_buffers.tcl``). Placement that keeps the datapath on the
pin side remains open.
