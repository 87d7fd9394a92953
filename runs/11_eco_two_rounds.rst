Run 11: ECO on run 08, two rounds
=================================

``flow/eco/repair.tcl`` and ``flow/eco/antennas.tcl`` ran twice on the routed
database of run 08 (``flow/eco/round.sh``). Each round reads sign-off's
extraction of its input, one SPEF a corner, so that its timing is sign-off's:
the first round read -0.182 ns of hold at slow, as sign-off did, where the
flow's extraction had read +0.12 ns.

What each round did
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - round 1 (input run 08)
     - round 2 (input round 1)
   * - hold WNS at slow / fast before, sign-off extraction (ns)
     - -0.182 / -0.121
     - +0.122 / -0.017
   * - antenna cells removed from padding sites
     - 128
     - 0
   * - clock leaf buffers moved / added
     - 15 / 10
     - 0
   * - buffers at accumulator pins
     - 115
     - 0
   * - zone buffers
     - 47
     - 13
   * - repair: buffers, resized cells, hold cells
     - 99, 15, 53
     - 62, 6, 14
   * - nets routed again
     - 1,045 (615 trunks at the default rule)
     - 99, and 55 whose wires the router could not read
   * - antenna cells added (padding sites held)
     - 84
     - 42

The second round's detailed router first stopped on wires of the first round
at macro pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2359.68, 775.03) end=(2360.16, 741.6), layer Metal2 on net u_accumulator/u_acc2/address_q\[3\]

A probe of one router iteration now names those nets first, and they are
routed again (55 nets).

Sign-off
--------

Sign-off of the second round (``build/signoff/garwolin_vdi``):

.. code-block:: text

   FAIL  slack   hold/func/fast_1p32V_m40C: -0.003658 ns, u_accumulator/record_q[14]$_DFF_P_/Q to
                 u_accumulator/u_acc0/data_q[14]$_DFF_P_/D; 1 of 8300 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 18 pins over; worst u_mask_store/u_mask2/u_macro/A_ADDR[3] 1.246 ns (at most 0.5952)
                 capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout13563/X 345.3 fF (at most 300)
   FAIL  routing rules/Min_Area/Metal2: 8125, Metal3: 995, Metal4: 460; Metal_Spacing/Metal2: 3
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc     M2.d 28936, M3.d 3125, M4.d 1165 (minimum area); NW.b 356; M2.b 2, M2.a 1
   PASS  lvs

Against run 08, hold went from 11 endpoints to 1 (-0.182 to -0.004 ns), slew
from 101 pins to 18 at slow, capacitance from 81 pins to 4, and clock pin slew
at typical from 35 pins over 150 ps to none. Padding reads 0 and clock trunks
851 shapes (1,761 in run 08).

Three faults of the ECO scripts showed here:

- The antenna session extracted parasitics for its own timing estimate before
  it wrote the database, and extraction drops the routed wires' patches, so
  the minimum-area patches were gone. The database is now written first.
- The filler step of the antenna session ran with the placement padding
  still set, so it left the padding sites between two flops empty, and the
  NWells of the flops came 0.48 or 0.96 um apart (NW.b, 356). Clearing the
  padding ahead of the filler did not mend it (run 12); the fillers are now
  placed in a session of their own (run 13).
- The mask address register of ``A_ADDR[3]`` of M2 sits above A0, two macros
  away from its pin (a 2.3 mm net behind a repair buffer). Pin buffers now
  serve every macro pin whose net reaches another zone, not only the
  accumulators' pins behind their own macro.

Run 12 repeats the ECO from run 08 with these fixes, in three rounds. LVS, IR drop,
gate simulation and mutants passed on run 11.
