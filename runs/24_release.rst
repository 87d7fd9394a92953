Run 24: release check of release 1.0
====================================

``signoff run signoff/garwolin_vdi.toml --release -j 8`` with its own output
folder, in the clone of run 23 after that run's ``make signoff`` had written
its figures with ``--record``, on the final database of run 23 (commit
66f23a0). It ended at 07:14.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS garwolin_vdi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable because the clone lay outside the project folder; CI
compares the lock. The same check on the database of run 22, whose DEF and
netlist equal those of run 23, had also passed with 29 checks at 06:54.

Release 1.0 is commit 66f23a0, with the hand-off views that ``make views``
wrote from this database (listed in the README and described in the
integration notes).
