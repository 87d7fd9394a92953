Run 18: sign-off passes on the ECO of commit d42c0fc
====================================================

Run 17 missed three sign-off items, all left by the last ECO round: an SRAM
input and a load behind ``sg13g2_buf_1`` repeaters that repair added and
judged on its Steiner trees, and a register clock pin 0.75 ps over 150 ps.
Commit d42c0fc changes the ECO only:

- Repair's wire repeaters start at ``sg13g2_buf_4``.
- Each register clock pin is read at slow on sign-off's extraction, and a
  buffer that drives one above 0.18 ns is sized up. In round 1 this took
  ``clkbuf_sinks_3`` and ``clkbuf_sinks_15`` from ``sg13g2_buf_4`` to
  ``sg13g2_buf_8`` (0.240 ns each), and in round 2 ``clkbuf_sinks_3`` to
  ``sg13g2_buf_16`` (0.223 ns).

The flow stages of d42c0fc are those of 466c0fb but for a comment in
``flow/hooks/scan_replace.tcl``. We ran ``make signoff`` of d42c0fc in a clone
whose ``build/flow`` held the flow results of run 17, with every source file
dated before them, so that ``make`` took those results as they were and ran
the three ECO rounds, sign-off with ``--record``, our own checks, the views and
the integration trial. It took 1 h 31 min.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - SRAM drivers sized up
     - clock pin drivers sized up
     - hold buffers
     - repair buffers
     - cells changed
     - nets routed again
   * - 1
     - 46
     - 2
     - 45
     - 65
     - 508
     - 1,228
   * - 2
     - 2
     - 1
     - 21
     - 9
     - 52
     - 53
   * - 3
     - 0
     - 0
     - 1
     - 5
     - 11
     - 8

In run 17 the rounds sized up 46, 20 and 8 SRAM drivers. With stronger
repeaters the rounds converge: the third found nothing to size up.

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1920 s
   SIGNOFF PASS garwolin_vdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clone lay outside the project folder; CI
compares the lock. Setup slack +0.726 ns (shift, slow), hold slack +0.033 ns
(shift, fast), IR drop 0.20% (2.39 mV), power 40.3 mW, 36,752 placed cells,
utilisation 54.4%, DRC and LVS clean on the kit decks.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 17
     - run 18
   * - clock trunks, shapes below Metal4
     - 709
     - 842
   * - padding, reserved tracks, TopMetal2 and TM2.bR
     - 0
     - 0
   * - SRAM clock lead at slow (ns)
     - 0.930 to 1.122
     - 0.931 to 1.111
   * - core_clk register insertion at slow (ns)
     - 1.995 to 3.128
     - 2.000 to 3.138
   * - scan shift, four-state reset, floorplan and scan check
     - pass
     - pass
   * - views
     - pass
     - pass

The trunk count rose from 709 to 842 on the same first route, because the
first ECO round routes every trunk again among a different set of changed
nets. The trunk rule is the one open item (``signoff/pending``).

Not run
-------

This is not one ``make signoff`` from a clean checkout: the flow results came
from run 17 of commit 466c0fb. The bench gained two checks after this run
(commit 7ba92c2), so the bench, coverage, mutant and gate runs of this
sign-off used the bench of d42c0fc.

Release bars
------------

``signoff run --release`` on the same database (with the bench of d42c0fc)
passed as well, after the plain run had written its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A first ``--release`` run, started before the plain run had recorded its
figures, failed only on the record (1,341 excepted endpoints against the 1,323
of the record of run 13). Its DRC run notes that the kit's extra rules and the
density were not checked for a release of over 10,000 cells. No release is made
from this database, because the trunk rule is open and the run was not one
``make signoff`` from a clean checkout.
