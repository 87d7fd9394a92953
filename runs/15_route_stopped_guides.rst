Run 15: clean make signoff stopped in detailed routing
======================================================

``make signoff`` ran from a clean clone of commit bff9fe0 in an empty
``build/``. That commit adds three steps at the clock tree stage and in the
ECO:

- Registers hung on a tree net that runs more than 100 um to its next buffer
  level move behind a buffer of their own. The tree builder left 272 nets that
  drive tree cells and registers together, and 24 of them were split.
- A tree cell with no free Metal4 track over a trunk pin moves along its row
  to the nearest free place. Of 1,423 tree cells, 134 had none, 93 moved and
  41 found no place within 16 sites.
- In the ECO, every SRAM input is read on sign-off's extraction, and a buffer
  or inverter that drives one within 20% of its slew limit is sized up.

Synthesis, placement (global placement 4:56) and the tree stage (3:13)
passed, and global route took 14:27. The detailed router stopped while it
read the guides, 45 s into the stage:

.. code-block:: text

   [ERROR DRT-0229] genGuides_split split_indices is empty on Metal4.
   Error: detail_route.tcl, 54 DRT-0229

Cause
-----

After global route the guides of each trunk below Metal4 are cut down to its
pins, so that the detailed router lands on a pin by a via stack. On 10 trunk
nets of this run a pin's gcell held no Metal4 or Metal5 guide, because the
global router reached that pin from a neighbouring gcell on Metal2 or Metal3.
Cutting the lower guides then left the Metal4 guide of the neighbouring gcell
without a connection. The nets were five gated clocks of the lanes, sums and
tree (for example ``gen_sum[1].u_sum/sum_clk``), two pixel-input clocks, a
leaf net, a delay-buffer net and one capture clock net.

The same message stopped run 09, in which the trunks were routed at the
default rule from global route, and the ECO's trunk reroute of an already
rerouted database. It was read then as a fault of the default rule.

Fix
---

A trunk keeps all its guides when any of its pin windows meets no Metal4 or
Metal5 guide (``clock_trunks::clip_guides``). With the tree of this run, the
flow from global route cut 6,036 guides and kept 10 nets whole, and the
detailed router passed its guide processing and ran its iterations. The
commit with the fix (466c0fb) also asks every track over a narrow trunk pin
to be free (run 16).

Not run
-------

Nothing after detailed routing ran: no ECO, sign-off, own checks or views.
