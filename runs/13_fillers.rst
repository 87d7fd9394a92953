Run 13: fillers in a session of their own
=========================================

Sign-off of run 12 failed DRC on two implant and well rules:

.. code-block:: text

   fail rule/NW.b: 357 of '5.1.NW.b : Min. NWell space or notch (same net) ... 0.62 um' at (1507.20, 868.19) ...
   fail rule/pSD.b: 133 of 'Min. pSD space or notch ... = 0.31' at (1390.76, 581.02) ...

At (1507.20, 868.19) two flops of ``u_pixel_in`` stand two sites apart in row
y = 865.62 um with nothing between them: the padding sites. The antenna
session's filler step placed 131,403 fillers against 134,541 in run 08,
because the session still held the placement padding, and setting the padding
of the padded masters back to zero ahead of the filler did not change that.

``flow/eco/fill.tcl`` now removes and places the fillers again in a session of
its own, without padding, after the antenna session of every round. On the
database of run 12 it placed 134,374 fillers. Nothing else changed, so the
final report and the GDS were made again and sign-off ran once more.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst u_mask_store/u_mask0/u_macro/A_DIN[15] 0.6753 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN garwolin_vdi (not signed off): 28 passed; open: electrical

With the pending rows of runs 04 and 08 removed, equiv, rtl, crossings, slack
and clocks pass, as do DRC, LVS, IR drop, antennas, routing, grid, placement,
power, gate simulation, mutants and coverage. The one open item is the SRAM
pin of run 12. Setup slack +0.811 ns, hold slack +0.051 ns, power 40.3 mW. Our
own checks on this database pass, except the trunk measurement (937 shapes).
