Run 16: trunk pin columns
=========================

The trunk measurement of run 13 read 937 shapes below Metal4. We sorted them
by the trunk pin nearest to each shape (``build`` probe on the database of run
13, with the measurement's own net classes):

.. list-table::
   :header-rows: 1

   * - situation at the nearest trunk pin
     - shapes
   * - no free Metal4 track over the pin (supply strap, reserved track)
     - 204
   * - a free track, but a signal on Metal4 within 2 um of the pin
     - 89
   * - a free track and an open column, another track over the pin blocked
     - 266
   * - every track over the pin free and the column open
     - 378

Most shapes are Metal3 jogs of 0.3 to 3 um at the input of an
``sg13g2_buf_16`` (653 shapes). Its input pin is 1.18 um wide and holds two
Metal4 tracks. Where one of them is a reserved track or lies under a strap, the
router's pin access often starts on it, and the trunk jogs on Metal3 to the
next free track.

Attempts
--------

1. Pin columns at the tree stage, one free track per pin (commit bff9fe0). A
   tree cell without a free Metal4 track over a trunk pin moves along its row
   to the nearest free place. 134 of 1,423 tree cells had none and 93 moved.
2. Every track free over a narrow pin (commit 466c0fb). 604 cells failed the
   stricter test, 449 moved and 155 found no place within 16 sites.
3. In the trunk reroute of the ECO, the Metal4 guide of each pin's gcell cut
   down to the column over the pin, so that the trunk comes down on the pin's
   own track. With that, the signal nets that crossed those columns
   (2,346 nets) were also removed and routed again.

Each was judged on the measurement of a probe: the first route of the flow
from the same placement, and a reroute of every trunk at the default rule with
the guides cut to the pins, as the first ECO round does.

.. list-table::
   :header-rows: 1

   * - probe
     - shapes below Metal4
   * - first route, run 08 (no columns)
     - 1,761
   * - first route, attempt 1
     - 1,589
   * - first route, attempt 2 (the flow of run 17)
     - 1,348
   * - trunk reroute on the first route of attempt 1
     - 660
   * - the same with the Metal4 guides cut to the columns
     - 635
   * - the same with the crossing signal nets routed again
     - 592, with 459 DRC violations left by the router

The columns take off 24% of the first route's shapes. Narrowing the Metal4
guides changed the reroute by 4%, and clearing the crossing nets cost the
router its DRC convergence. Attempt 3 is therefore not in the flow. The
router lands a trunk by the cheapest path, and where the column above the
pin is taken further up it still jogs on Metal3. The rule stays open in
``signoff/pending`` with the figure of run 17.

Registers on upper tree nets
----------------------------

The measurement judges a net that drives tree cells and registers together as
a leaf. Run 13 had 273 such nets, 25 of them with a tree cell more than
100 um from the driver (up to 501 um, on
``clknet_3_3_1_u_accumulator/prefetch_clk``). From commit bff9fe0 the
registers of such a net move behind a buffer of their own at the tree stage
(24 nets split). The flow of run 17 has 249 nets that drive tree cells and
registers, one of them with a tree cell more than 100 um away.

Not run
-------

A first reroute probe on the final database of run 13 stopped in the
detailed router (DRT-0218 and DRT-0229) before the guide fix of run 15, with
and without the columns, and was not repeated on that database.
