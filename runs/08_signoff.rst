Run 08: full sign-off of the frozen RTL
=======================================

The routed database and GDS of run 08 (commit 94537b1) went through the whole
``signoff run`` in both modes and at the slow, typical and fast corners, with
``--record``. No net shares a name with an instance in this layout, so it needed
no renaming. The run took 26 minutes on 8 cores.

.. code-block:: text

   FAIL  electrical   7 of 20 items passed
         slew/func/slow_1p08V_125C: 101 pins over; worst u_mask_store/u_mask2/data_q[1]$_DFF_P_/D 4.565 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 81 pins over; worst u_cdc/access_wdata[1]$_DFFE_PP_/Q 1023 fF (at most 600)
   FAIL  slack        36 of 43 items passed
         hold/func/slow_1p08V_125C: -0.18218 ns, u_accumulator/prefetch_q[52]$_SDFF_PN0_/Q to
         u_accumulator/gen_capture[0].capture_q[54]$_DFF_P_/SCD; 2 of 8300 endpoints miss
         hold/func/fast_1p32V_m40C: -0.12123 ns, u_accumulator/record_q[95]$_DFF_P_/Q to
         u_accumulator/u_acc1/data_q[31]$_DFF_P_/D; 9 of 8300 endpoints miss
   OPEN  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C: 381.75 ps (at most 150), u_accumulator/gen_capture[1].capture_q[34]$_DFF_P_/CLK; 35 of 3701 pins over
   SIGNOFF FAIL garwolin_vdi (not signed off): 23 passed; failed: equiv, rtl, crossings, slack, electrical, record; open: clocks

Equiv, rtl and crossings failed only on pending rows written for run 04, which
nothing fails under any more. Record failed on its own pending row, and wrote
17 figures to ``runs/signoff.csv``. DRC, LVS, antennas, IR drop, grid, routing,
gate simulation, mutants (27 of 30 and 19 of 20) and coverage passed.

Causes
------

- Electrical. The flow repairs slew, load and fanout last at the clock tree,
  with wires estimated from placement. Nets that route round a macro came out
  several times longer: the AHB write data fans out to the four mask pin
  registers (21 loads on ``access_wdata[8]``), and accumulator ``A_DOUT`` nets
  reach capture flops on the far side of their macro (363 fF at typical).
- Hold. Sign-off extracts with the kit's via resistances (20 ohm a cut on
  Via1 to Via4), which the flow's extraction leaves lower. The same database
  read -0.18 ns at slow in a session that loads sign-off's SPEF and +0.12 ns
  with the flow's extraction.
- Clock slew. The tree builder placed 16 leaf buffers of the capture gates on
  the far side of an accumulator macro from their flops. Their leaf nets run
  1.2 to 1.6 mm round the macro on Metal2 and Metal3 (``clknet_4_1__leaf`` of
  ``gen_capture[1]``: buffer at y = 616 um above A1, flops at y = 438 to 468 um
  below it).

Figures of the run: setup slack +0.892 ns, hold slack -0.182 ns, cell area
578,530 um2, wire length 2.59 m, power 40.1 mW. These are the first row of
``runs/signoff.csv``.

The fix is the scripted ECO of run 09 (``flow/eco/repair.tcl``).
