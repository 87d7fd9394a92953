Run 25: probes of the clock tree, placement and repair at global route
=====================================================================

Probes of commit 98a1d5f with changed hooks, from the synthesis and floorplan of
run 23, each through global route at 4 threads, and one (probe r1) through
detailed route. They decided the clock tree, placement and repair settings of
commit ca4c302.

Run 23's ``core_clk`` insertion at slow spread by 1.635 ns over the register clock
pins (2.056 to 3.691 ns). The latest branch was ``gen_capture[0]``: 32 of its 64
capture registers and its clock gate stood in the strip behind ``A0``, and the
other half in the channel, so the gated branch ran round the 785 um macro twice.
The next latest were the pin registers of ``u_mask2`` and ``u_acc1`` behind ``A1``
(3.0 ns). At the tree stage, on placement parasitics, the same tree spread by only
0.4 ns, because a Steiner estimate crosses the macro.

Placement
---------

A soft blockage behind each accumulator macro, short of a 40 um band in front of
the facing mask macro's pin strip and of the AHB slave's 220 um at the left edge,
emptied the strips of accumulator datapath at global placement (cells counted by
top-level unit, run 23's ``3_place`` against the probe's ``3_3_place_gp``):

.. list-table::
   :header-rows: 1

   * - strip
     - run 23
     - probe
   * - behind A0
     - 1,060 (88 accumulator, 58 sums)
     - 653 (mask 0 pin logic, AHB slave and crossing)
   * - behind A1
     - 758 (345 accumulator, 196 sums)
     - 169 (mask 2 pin logic)
   * - behind A2, A3
     - 304, 178
     - 211, 141

Total wire length at global placement fell from 1.865e9 to 1.858e9 DBU.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - probe
     - buffer distance, other changes
     - tree stage: min / mean / max, spread (ns)
     - global route: min / mean / max, spread (ns)
   * - v0
     - 100 um (as run 23)
     - 2.139 / 2.303 / 2.679, 0.541
     - stopped: GRT-0183 heap underflow on a capture branch net after 30 congestion iterations
   * - v1
     - 200 um
     - 1.809 / 1.995 / 2.353, 0.544
     - 1.625 / 1.825 / 2.179, 0.555
   * - v2
     - 200 um, ``-balance_levels``
     - same tree as v1
     - same as v1
   * - r1
     - v1's tree, repair at global route
     - as v1
     - 1.625 / 1.823 / 2.010, 0.385
   * - v9
     - 150 um, trunk RC, registers across a macro moved, SRAM root taps, pin buffers, blockages
     - 1.875 / 2.037 / 2.156, 0.281
     - 1.941 / 2.095 / 2.212, 0.271

Probe r1, detailed-routed and extracted with the flow's rules, spread by 0.363 ns
(1.665 / 1.852 / 2.028 ns), so the tree meets 0.5 ns once no branch goes round a
macro. Its latest register at global route, ``gen_capture[1].capture_q[37]``,
stood across ``A1`` from its leaf buffer; v9 moves three such registers to their
leaves after the tree is built.

At 200 um the SRAM branch fell short. r1's routed leads were 0.743 to 0.985 ns
(five of eight below 0.9 ns, both top mask macros at 0.74 and 0.80 ns), since
the lines of ``sg13g2_buf_8`` every 400 um took about 1 ns per mm on the flow's
estimate. Lines hung on the tree's first buffer in one session on v1's tree gave:

.. list-table::
   :header-rows: 1

   * - clock wire estimate, line
     - ``u_acc0`` lead (ns)
     - ``u_mask0`` lead (ns)
   * - platform, ``buf_8`` every 400 um
     - 0.877
     - 0.712
   * - Metal4 and Metal5 mean, ``buf_8`` every 400 um
     - 0.849
     - 0.713
   * - Metal4 and Metal5 mean, ``buf_16`` every 600 um
     - 0.994
     - 0.867
   * - Metal4 and Metal5 mean, ``buf_16`` every 900 um
     - 0.979
     - 0.952

The tree's first buffer arrives 0.39 ns after the port, 700 um into the core, so
the lines may now also start at two buffers beside the port. With ``buf_16`` every
800 um and 150 um tree buffers, v9's estimated leads were 1.04 to 1.155 ns. r1's
routed leads came out 0.00 to 0.08 ns above its platform-RC estimates; against the
Metal4 and Metal5 estimate the register mean was 0.08 ns low and the SRAM arrival
0.03 ns low, so the lines aim 0.07 ns below 1.05 ns in commit ca4c302. v9 itself
aimed at 1.05 ns and is expected to end above 1.2 ns on some macros.

Hold repair
-----------

With run 23's 1,023 hold buffers of the tree stage bypassed on probe r1's tree,
the hold endpoints at placement parasitics within a margin of the limit were:

.. list-table::
   :header-rows: 1

   * - margin (ns)
     - endpoints
     - of them SRAM inputs
   * - 0.00
     - 113
     - 8
   * - 0.05
     - 359
     - 50
   * - 0.10
     - 658
     - 135
   * - 0.15
     - 1,075
     - 198

Repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``) ran through on both
probes, with no GRT-0232. r1 (margin 0.15 ns) added 80 buffers for slew and load
and 180 hold buffers; v9 (0.05 ns at the tree stage, 0.10 ns at global route)
added 97 hold buffers at the tree stage, then 59 buffers and 1 hold buffer at
global route. Global route took 510 to 521 s with repair, 274 to 277 s without.

Probe v9 routed
---------------

v9 went on through detailed routing and the first ECO round, at 4 threads. The
clock check on its routed database (flow extraction, slow, func):

.. code-block:: text

   clock tree: 1462 buffers and inverters, 6756 pins
   core_clk: 3597 register clock pins, insertion min 1.968 mean 2.132 max 2.291 ns, skew 0.323 ns
   core_clk: insertion spread 0.323 ns at slow, limit 0.5 ns  met

Its SRAM leads were 1.086 to 1.237 ns, four of eight above 1.2 ns, each 0.04 to
0.11 ns above its estimate, which v9 had not corrected for routing. The ECO's
first round read hold slack +0.014 ns at fast and +0.253 ns at slow on
sign-off's extraction, and changed 247 cells (564 in run 23):

.. code-block:: text

   sram inputs: 2264 pins read against 0.476 ns, 30 drivers sized up, 0 left to repair
   macro pin buffers: 19 added
   zone buffers: 42 added
   [INFO RSZ-0038] Inserted 65 buffers in 86 nets.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   eco: changed cells by kind: new hold buffers 89, new buffers 126, resized 32, moved 0

The 30 sized drivers are mask data pins whose repair buffer stood up to 430 um
along the same strip. The fanout misses that the ECO mends are mostly antenna
diodes: ``pinbuf_wdata_54`` drove 3 loads at global route and 17 after
detailed routing, 14 of them diodes. v9 was stopped after that round.

Not checked
-----------

No probe went through sign-off. The pin buffers were checked on run 23's
placement in a session of their own and run inside v9's flow.
