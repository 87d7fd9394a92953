Run 14: SRAM input hold against sign-off
========================================

Our own SRAM input hold script (``scripts/sram_hold.tcl``) took the worst hold
slack over the 856 functional input pins of the eight macros, on sign-off's SPEF.
On the database of run 04 it read -0.022 ns at slow on
``u_mask_store/u_mask3/u_macro/A_DIN[63]``, while sign-off's hold check at slow
passed. On the database of run 13 it reads +0.079 ns at slow on
``u_accumulator/u_acc1/u_macro/A_DIN[50]``. Sign-off's worst hold at slow is on
the same pin, at +0.116 ns. Its hold figure of +0.051 ns is at the fast corner.

Cause
-----

The script read the standard-cell Liberty from the PDK's own ``libs.ref``
(revision 0.1.4). The flow and sign-off read the copy in the ORFS platform
(revision 0.1.3). For the cells on these paths (``sg13g2_buf_16``,
``sg13g2_buf_8``, ``sg13g2_sdfrbpq_1``) the delay and constraint tables of the
two revisions are the same. Revision 0.1.4 gives every input pin a rise and fall
capacitance range, and the timer takes the low end on early paths and the high
end on late ones. In a hold check the launch clock and the data therefore arrive
early and the capture clock late, on top of the 5% derates of the SDC.

We started from the script's setup and moved one setting at a time to
sign-off's, on the run 13 database at slow. Only the standard-cell Liberty moved
the pin's slack. These settings left it at +0.079 ns:

- sign-off's copy of the SRAM Liberty, which differs only in how ``max_capacitance`` is written
- sign-off's export of the database, with plain slashes in the tree's names
- the SPEF read with its own divider (``|``), and read both before and after the SDC
- Liberty read before the database, and the SDC sourced instead of read
- sign-off's own propagated clocks, on-chip-variation analysis and recovery, removal and gating checks

CRPR is on in both (it is zero on these paths, which split at the clock port).
Both read the case analysis of the func SDC (``test_mode``, ``scan_en`` and
``scan_in`` at 0), its 5% derates and its 0.05 ns hold uncertainty.

With the platform's Liberty the script matches sign-off's endpoint list on all
856 pins at slow on run 13 within 1 fs. With the kit's Liberty it is 0.020 to
0.087 ns lower (0.040 ns on average).

Results
-------

.. list-table::
   :header-rows: 1

   * - database, pin
     - corner
     - script, kit Liberty (ns)
     - script, platform Liberty (ns)
     - sign-off (ns)
   * - run 04, ``u_mask3/u_macro/A_DIN[63]``
     - slow
     - -0.022
     - +0.024
     - +0.024
   * - run 04, ``u_mask3/u_macro/A_DIN[63]``
     - fast
     - +0.014
     - +0.046
     - +0.046
   * - run 13, ``u_acc1/u_macro/A_DIN[50]``
     - slow
     - +0.079
     - +0.116
     - +0.116
   * - run 13, ``u_acc1/u_macro/A_DIN[50]``
     - fast
     - +0.073
     - +0.098
     - +0.098

The hold path of ``u_accumulator/u_acc1/u_macro/A_DIN[50]`` at slow on run 13,
launched by ``u_accumulator/u_acc1/data_q[50]$_DFF_P_``:

.. code-block:: text

   kit Liberty (0.1.4)
             0.0436    0.0020    2.1633 ^ u_accumulator/u_acc1/data_q[50]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 2.5013   data arrival time
             0.0389    0.0004    1.4429 ^ u_accumulator/u_acc1/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                       0.0500    1.4929   clock uncertainty
                       0.9295    2.4224   library hold time
                                 0.0790   slack (MET)

   platform Liberty (0.1.3), as sign-off
             0.0442    0.0021    2.1888 ^ u_accumulator/u_acc1/data_q[50]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 2.5275   data arrival time
             0.0388    0.0004    1.4323 ^ u_accumulator/u_acc1/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                       0.0500    1.4823   clock uncertainty
                       0.9290    2.4113   library hold time
                                 0.1162   slack (MET)

On run 04 the same comparison at ``u_mask_store/u_mask3/u_macro/A_DIN[63]``
gives a data arrival of 2.4329 against 2.4633 ns, an ``A_CLK`` arrival of
1.3956 against 1.3837 ns and a library hold time of 1.0092 against 1.0053 ns.

Script removed
--------------

Sign-off times the hold of every SRAM input pin at each corner on its own
extraction, and the script only added a second verdict on other libraries.
We removed ``scripts/sram_hold.tcl``. The stage report keeps its SRAM input hold
line, which reads the flow's libraries and the stage's own parasitics, and the
line now says that it is a stage estimate and not a sign-off verdict.
