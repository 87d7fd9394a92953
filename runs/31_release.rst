Run 31: release check of release 1.1
====================================

``signoff run signoff/garwolin_vdi.toml --release -j 8`` with its own output
folder, in the project checkout, with ``build/`` pointing at the results of run 30
and ``runs/signoff.csv`` from that run's ``--record``, on the final database of
run 30 (commit 963a897). It ran from 14:52 to 15:07.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS garwolin_vdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check applied, unlike in run 24, and passed. The checkout held
documentation changes of later commits at the time; none of them touches the
design, the flow or the checks.

Release 1.1 is commit 963a897, with the hand-off views that ``make views`` wrote
from this database in run 30, the functional and shift-mode Liberty models among
them.
