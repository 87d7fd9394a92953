Garwolin-VDI plan
=================

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip.
Every 128x128 diffraction pattern from the frame receiver is weighted by four signed
4-bit masks and reduced to its intensity and first moments, and the sums of each scan
position are accumulated over up to 16 passes of a scan line of up to 256 positions.
The block is built on IHP SG13G2 with OpenROAD-flow-scripts and our own hooks. What is
seen at the ports and registers is specified in the interface note. This note is the
specification of the structure, the floorplan and the clocking.

Level, clocks and modes
-----------------------

We harden one flat level, ``garwolin_vdi``.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty setup / hold
   * - ``core_clk``
     - 9.523 ns (105 MHz)
     - 40 ns
     - 0.3 / 0.05 ns
   * - ``ahb_hclk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns, synchronous to ``core_clk``
     - 0.6 / 0.05 ns

Units
-----

One module per file in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - module
     - instance
     - function
   * - ``garwolin_vdi``
     -
     - top level, parameter ``NUM_MASKS`` (3 or 4, default 4)
   * - ``vdi_reset_sync``
     - ``u_reset_sync``
     - two-stage synchroniser of ``core_rst_n``, bypassed by ``test_mode``
   * - ``vdi_sync``
     -
     - two-stage synchroniser of one bit
   * - ``vdi_clock_gate``
     -
     - wrapper of ``sg13g2_slgcp_1``, test enable on ``test_mode``
   * - ``vdi_ahb_slave``
     - ``u_ahb_slave``
     - AHB-Lite data phase, size and address checks, hclk side of the crossing
   * - ``vdi_cdc_handshake``
     - ``u_cdc``
     - four-phase request and acknowledge with held address, data and answer
   * - ``vdi_regs``
     - ``u_regs``
     - registers, counters, access rules, mask window requests
   * - ``vdi_pixel_in``
     - ``u_pixel_in``
     - E1 pin registers, beat counter, pattern open and close, tag checks, started vector
   * - ``vdi_mask_store``
     - ``u_mask_store``
     - four mask SRAMs, read addressing, capture and weight registers
   * - ``vdi_sram_mask``
     - ``u_mask0`` .. ``u_mask3``
     - 1024x64 macro with its input pin registers
   * - ``vdi_weight_lane``
     - ``gen_lane[0..7].u_lane``
     - four products of one pixel
   * - ``vdi_adder_tree``
     - ``gen_tree[0..3].u_tree``
     - beat sum of one mask over eight lanes
   * - ``vdi_moments``
     - ``u_moments``
     - beat intensity and first moments
   * - ``vdi_running_sum``
     - ``gen_sum[0..6].u_sum``
     - 36-bit add with clear, one per sum
   * - ``vdi_accumulator``
     - ``u_accumulator``
     - four accumulator SRAMs, prefetch, saturating add, write-back
   * - ``vdi_sram_acc``
     - ``u_acc0`` .. ``u_acc3``
     - 256x64 macro with its input pin registers
   * - ``vdi_result_out``
     - ``u_result_out``
     - four result beats at the pins

Pipeline
--------

Cycle 0 is the cycle in which a pattern's last beat is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - action
     - unit
   * - E1
     - beat, sop and tag registered at the pins. Mask SRAM address and enable registered in the pin registers, from the beat count
     - ``vdi_pixel_in``
   * - E2
     - mask address latched by the active SRAM pair
     - ``vdi_mask_store``
   * - E3
     - mask data captured within 60 um of the macro pins
     - ``vdi_mask_store``
   * - E4
     - weights of the active pair selected by beat bit 10 and registered at the lanes, zero for a disabled mask
     - ``vdi_mask_store``
   * - E5
     - 32 products registered
     - ``vdi_weight_lane``
   * - E6
     - four mask beat sums, beat intensity and moments registered
     - ``vdi_adder_tree``, ``vdi_moments``
   * - E7
     - seven running sums (36-bit add with clear)
     - ``vdi_running_sum``
   * - E8
     - saturating add with the prefetched record, flags
     - ``vdi_accumulator``
   * - E9..E12
     - result beats 0..3 registered at the pins
     - ``vdi_result_out``
   * - E10
     - write-back of a record that is not of the last pass
     - ``vdi_accumulator``

The fourth beat is on the pins in cycle 12, so the result latency is 12 cycles, two
inside the limit of 14. The pixel beat travels E1 to E4 alongside the mask read, so it
reaches the lanes with its weights.

Widths
~~~~~~

- A product is 12-bit unsigned times 4-bit signed, at most 4095 x -8 = -32,760 in magnitude, so 16 bits signed. A beat sum of eight products takes 19 bits.
- The beat intensity is at most 8 x 4095, 15 bits. The beat moment in x is ``8c S + L``, where ``c`` is the beat's column group, ``S`` the beat intensity and ``L = sum l p_l``. The beat moment in y is ``y S``.
- Over a pattern a mask sum is at most 4095 x 8 x 16,384 = 5.4e8 in magnitude and MX or MY at most 8,128 x 128 x 4095 = 4.26e9, both below 2^35. The running sums are therefore plain 36-bit adders, and saturation lives only in the accumulator add.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - macro
     - count
     - use
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4
     - ``M0``, ``M1`` hold beats 0..1023 and ``M2``, ``M3`` beats 1024..2047. ``M0`` and ``M2`` give lanes 0..3, ``M1`` and ``M3`` lanes 4..7. Lane ``j`` of a word is bits ``16j+15:16j``
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - ``A0..A3`` hold record words 0..3 of each position

- One mask pair is read each beat, and the other pair has ``A_MEN`` low.
- The accumulator record of a pattern of pass 1 or later is read at its beat 32 and held. The previous pattern's write-back is done by beat 12 of the next pattern, so a position visited twice in a row reads the new record. Pass 0 never reads.
- The started vector is 256 flops, updated in pattern order at the pattern's opening and closing beats.
- Each macro sits behind a wrapper that ties ``A_DLY`` high and the BIST inputs low, and drives every functional pin from a register with no reset. The logic that feeds those registers is reset synchronously from the synchronised core reset, so no pin of a macro can change except at a clock edge, also when ``core_rst_n`` falls.
- AHB mask accesses use the same pin registers and the E3 capture registers. They are only served while ``ENABLE`` and BUSY are clear, so they never meet the pixel stream.

Resets
------

The core domain is reset synchronously from ``core_rst_n`` after a two-stage
synchroniser with no reset of its own. An asynchronously reset register that fed the
SRAM pin registers could change their inputs inside the setup window when the reset
falls, which static timing does not check, so no such register is used in the core
domain. The hclk flops take ``ahb_hresetn`` directly. The core sees the AHB reset through an
hclk register that the reset clears, not through the pin, because the pin arrives with
9.0 ns of its 9.5 ns crossing bound already spent outside the block. The registers that hold the
address, write data and answer across the crossing have no reset and are loaded only
while a request or an acknowledge is being prepared, so neither reset can change them
while the other domain samples them. The interface note derives the minimum lengths.

Clock and power
---------------

- ``core_clk`` enters at the bottom centre. The trunk, from the root to the last buffer level, is routed on Metal4 and Metal5 only. The global router gives it twice the width and spacing (the non-default rule ``clock_trunk``), so that it keeps room for the trunks; detailed routing takes it at the default rule. With the wide rule a Metal4 drop beside a reserved track could not stand over a buffer pin and the landing ran on Metal3 (runs 08 and 20). Leaf nets use any signal layer.
- A trunk reaches each of its pins by a via stack straight up to Metal4, so every trunk pin needs a free Metal4 track above it, clear of the supply straps, the reserved tracks and the column of another trunk pin. After the tree is built, a cell whose trunk pins lack one (a tree cell, or a register on a trunk) moves along its row to the nearest free place where they all have it. On a narrow pin every track must be free, because the router's pin access may start on any of them. A cell that finds no free place within 16 sites goes to the nearest place within 60 sites where its pins have free tracks, over cells without a trunk pin, and the detailed placer moves those aside while every cell with a trunk pin is locked.
- The trunks are detail-routed first, between global and detailed routing in an OpenROAD session of their own, alone and on Metal4 and Metal5 only, so that a trunk can reach a pin only by a via stack. The guides of every other net are held back for that pass. The other nets follow in the detailed routing stage. Inside the global routing session the router did not keep to Metal4 and Metal5 (1,012 shapes below Metal4, run 21), and a detailed route after the pass in the same session ran about ten times slower (run 20). A trunk left in a violation, such as a pin under a supply strap, loses its wire and is routed with the signals on every layer. Routed among the signals the trunks jogged on Metal3 wherever a signal held the track over a pin, and routed alone on every layer wherever the global router ran Metal4 in the gcell beside the pin (run 20).
- A net that drives a buffer, inverter or clock gate of the next tree level lies between the root and the last buffer level, so it is a trunk, also where it drives register or macro clock pins as well. It routes on Metal4 and Metal5 and lands on every pin, register pins included, by a via stack, and its register pins get free Metal4 tracks as its tree cells do. The tree builder's dummy loads (``clkload`` cells) are buffers and inverters whose outputs drive nothing, so they form no level, and a net that drives them beside clock pins is a leaf. In releases 1.1 and 1.2 each of the 235 nets that drive tree cells and register pins together drives dummy loads only. In the grade two nets drive a next level and registers together, and are routed as trunks.
- Where a net that drives registers runs more than 100 um to a tree cell that it also drives, its registers move behind a buffer of their own among them, so that they hang on a short leaf.
- The global router leaves each trunk pin a stack of guides below Metal4 as large as its gcell. Those guides are cut down to the pin, so that the detailed router lands by a via stack. A net whose pin reaches Metal4 only through a neighbouring gcell keeps its guides, because cutting them leaves its Metal4 guide unconnected and the detailed router stops (DRT-0229).
- A leaf buffer sits on the same side of a macro as its registers. Where the tree builder put one across a macro, the ECO moves it to its registers, or adds a buffer among the registers across, and the trunk above takes the way round the macro.
- The tree builder places a buffer every 150 um. At 100 um the registers sat behind 14 to 15 levels of ``sg13g2_buf_16`` with a mean insertion of 2.3 ns at slow (run 23). Clock wires are estimated at the mean resistance and capacitance of Metal4 and Metal5, where the trunks run, instead of the platform's figure for all clock wires, which is nearly four times the trunks' resistance.
- The insertion at slow spreads by at most 0.5 ns over every register clock pin, gated branches included. After the tree is built, a leaf buffer whose registers all lie across a macro moves to them, and a register that lies across a macro from the rest of its leaf moves to them, since its route would go round the macro.
- The eight SRAM clock pins hang on an early branch that arrives 0.9 to 1.2 ns before the mean of the register clock pins at the slow corner. Each pin is fed by a line of ``sg13g2_buf_16`` every 800 um from the tree net that brings it nearest to 1.05 ns, or from one of two buffers beside the clock port, since the tree's first buffer stands 700 um into the core. The lines load the nets that they tap, so the leads are read again once all eight hang, and a line that still leads by more than 0.08 ns over the aim gets up to three ``sg13g2_buf_2`` stages in front of its pin, about 0.1 ns each at slow. The estimate aims 0.07 ns below 1.05 ns, since the routed lead came out 0.04 to 0.11 ns above it (run 25). The lead covers most of the macro input hold (1.03 ns on ``A_DIN`` and ``A_BM``, 0.89 ns on ``A_ADDR``) and shortens the mask read by the same amount. At the fast corner the lead shrinks to about 0.4 ns, so hold cells at the SRAM inputs are budgeted in the strips in front of the pin edges.
- Every clock net keeps the library's fanout limit of 8.
- The grid has Metal1 follow-pins on the 3.78 um rows, Metal4 and Metal5 straps, and TopMetal1 stripes as the block's supply pins. Metal5 straps also cross the SRAMs' Metal4 supply pins. Nothing is drawn on TopMetal2.
- Grid and reserved tracks come from one track-grid definition. Metal4 tracks are 0.48 um apart, so every fifth one (reserved) is 2.40 um from the next. Metal5 tracks are 0.42 um apart, so reserved ones are 2.10 um apart. A strap of 1.40 um centred between two reserved Metal5 tracks leaves 0.35 um to each track centre, and 0.25 um to the edge of a 0.20 um wire on the track, above the 0.24 um that the kit needs beside wide metal. On Metal4 the same strap leaves 0.40 um.
- Rails reach TopMetal1 through Metal4 straps, since a via stack straight up from a rail could land on a reserved Metal5 track.

Clock gating
------------

Clock gates (``vdi_clock_gate``) gate each lane stage on its beat valid bit, each mask's
weight and product registers on its MASK_ENABLE bit, and the prefetch, record and
result registers, which load once a pattern. A disabled mask's registers load zero for
two cycles after the bit clears, before they are gated.

Floorplan
---------

The outline is a 2:1 rectangle, fixed at RTL freeze from the first synthesis at 50%
utilisation, counting standard cells and macros. The synthesised standard cells of the
frozen RTL take 407,378 um2 (28,618 cells, ABC's 1,009 buffers left out) and the eight
macros 1,428,507 um2, so 50% needs a core of 3,671,770 um2. In whole steps of five
rows (18.9 um, which is also nine reserved Metal5 periods) that is a core of
2,721.6 x 1,360.8 um (49.6% at synthesis) and a die of 2,797.2 x 1,398.6 um. The core
origin sits at (33.6, 18.9) um, on the row grid and on both reserved-track grids.
``make outline`` derives these figures from the synthesis report.

.. code-block:: text

    +--------+--------------------------------+--------+
    |  M0 R0 |   AHB slave, CDC, regs (left)  | M1 MY  |
    |  pins v|                                | pins v |
    +--------+  mask capture         capture  +--------+
    | A0 R0  |                                | A2 MY  |
    |  chan >|  lanes 0-3 | moments | lanes 4-7| < chan |
    | A1 MX  |  running sums, accumulator add | A3 R180|
    +--------+  mask capture         capture  +--------+
    |  M2 MX |   pixel in      result out     | M3 R180|
    |  pins ^|                                | pins ^ |
    +--------+--------[ pixel ][ result ]-----+--------+

- The pixel and result ports sit at the bottom centre in the order of the pin-order file. AHB pins sit on the left edge and test pins on the right.
- Every macro keeps its pin edge horizontal and faces the central band.
- ``A0`` and ``A1`` (and ``A2`` and ``A3``) face each other across a channel of 150 um (165 um on the grid). About 250 nets leave each channel through its mouth, which a 100 um channel could not carry (run 03 overflowed by 980).
- The AHB slave, crossing and registers sit at the top left, near the AHB pins.
- A soft blockage keeps global placement out of the strip behind each accumulator macro, except for a 40 um band in front of the facing mask macro's pin strip, which holds that macro's pin logic, and except for the AHB slave's 220 um at the left edge behind ``A0``. Without it global placement put part of each accumulator datapath and the clock gate of its capture registers behind the macro, so that their nets and the gated clock branch ran round the 785 um macro (1 ns late on ``gen_capture[0]`` in run 23).

Placement
---------

Right after global placement, and before the flow's repair, a buffer is placed at each
SRAM input pin whose net reaches another zone (the central band, or one strip between two
macros) or whose driver stands more than 200 um away, and in each far zone of the AHB write-data nets (``u_cdc/access_wdata[*]``), with
one strong buffer in the central band feeding them. The placer, the repair and the tree
then see the short pin wires, which before only the ECO on the routed database mended.
Scan stitching by location can chain a pin register in front of a macro to a flop behind
it, so a net counts as remote when any of its pins lies in another zone, not only its
driver.

ECO on the routed database
--------------------------

The flow repairs slew, load and hold on global-route parasitics, after the first pass on
placement parasitics at the tree stage. The incremental routes of that repair keep the
overflow that they find at the channel mouths (run 26) for detailed routing. The first
global route can stop on a trunk with the wide rule in its congestion iterations
(GRT-0183, runs 25 and 28); the stage then runs again with that trunk at the default rule. Nets that go round a macro, which repair judges by
their Steiner trees, and the differences between the flow's extraction and sign-off's are
left, so a scripted ECO on the routed database (``make eco``, three rounds) mends what
routing shows:

- It times the database with sign-off's own extraction, one SPEF a corner, since the kit's via resistances move hold by up to 0.3 ns against the flow's extraction.
- It counts fanout as sign-off does: antenna diodes are capacitance, not fanout. The round reads run-time copies of the standard-cell Liberty whose antenna cell has a fanout load of 0. With the kit's default of 1, every signal net over the fanout limit in the first round of run 30 was so by its diodes (25 nets), and the buffers that each round added got diodes that the next round took for fanout again.
- A leaf buffer across a macro from its flops moves to them, or a second buffer is placed among the flops across.
- A clock buffer with more than 8 loads (the tree builder left two root buffers at 16 in run 29) keeps the nearest 8, and copies of it fed from its own input take the rest. Antenna diodes are not loads, as in sign-off's count.
- A register on a port path whose clock arrives more than 0.40 ns after the mean at slow (sign-off allows 0.5 ns) moves its clock pin to a leaf net of the same ungated tree within 80 um that arrives nearer the mean and has room under the fanout limit of 8 (one register in run 22, the last flop of scan chain 7).
- Each macro pin that itself breaks a slew or load limit gets a buffer in front of the pin (3 accumulator outputs over the SRAM's load limit in run 30, which had buffered all 27 pins whose nets reached another zone).
- Each net that breaks a slew, load or fanout limit gets a buffer per zone (the central band, or one strip between two macros) away from its driver, and a strong buffer at the driver.
- Every SRAM input and every register clock pin is read on sign-off's extraction before anything changes. A buffer or inverter that drives an SRAM input within 20% of its slew limit, or a register clock pin above 0.18 ns at slow, is sized up.
- Repair of slew, load, fanout and hold follows, with only the new, resized and moved cells legalised. Repair works with margins of 30% on slew and load, which cover the routes of the nets that it builds and of those that the round changed, as it judges them by their Steiner trees. A net that the round has not changed carries sign-off's extraction, and repair leaves it alone unless it breaks a limit as sign-off reads it: at 30% on every net, the first round of run 30 buffered 76 nets, while on sign-off's extraction before the round only 3 macro pins broke a load limit, besides the fanout of diodes and of two clock buffers. Its wire repeaters start at ``sg13g2_buf_4``, because the ``sg13g2_buf_1`` repeaters of a round were judged only on their Steiner trees and broke the SRAM slew and load limits on the routed wire (run 17), and the delay cells are not taken as buffers (a ``sg13g2_dlygate4sd3_1`` fanout buffer drove 435 fF in run 20).
- Tree cells that the round adds or moves get trunk pin columns, as at the tree stage.
- The changed nets are routed again, in three sessions. Changed trunks go first, alone on Metal4 and Metal5, together with every trunk that breaks the trunk rule on the round's input (the detailed route of the signals takes a few trunk wires up again and routes them on lower layers). A signal of the earlier route that the first pass names in a violation with a trunk (one that holds the track over a trunk pin) loses its wire, and a second pass routes the trunks that were blocked. A trunk that still carries the wide rule is routed again at the default rule with its guides below Metal4 cut to the pins.
- Antenna repair runs in a session of its own, with one-site fillers holding every padding site, which are taken out afterwards.

Test
----

Full scan in eight chains balanced within 10%, on ``sg13g2_sdfrbpq_1`` and ``_2`` flops, stitched by
our own script by location. The hclk flops start chain 7, which continues into core
flops behind a ``sg13g2_dllrq_1`` lockup latch. No chain ends on a synchroniser's first
stage. ``test_mode`` bypasses the core reset synchroniser and holds the clock gates
open.

Sizing
------

The number of masks moves the size most. We counted cells at the first synthesis
(run 02, listed by unit in the runs folder). With ``NUM_MASKS = 4`` synthesis gives
28,571 cells (3,699 flops) in 0.41 mm2, and placement 36,518 cells. Of the placed cells
5,224 are tie cells, because every flop of the kit has a reset pin and each flop of the
synchronously reset core domain, like each tied SRAM pin, gets its own tie. Without them
the placed block has about 31,300 cells, nearest the planned 31,000, so ``NUM_MASKS``
stays at 4. Three masks would remove about 3,800 cells.

The first estimate of the plan (20,000 to 22,000 placed cells) was low. The lanes, adder
trees and moments take 15,262 cells, twice the estimate, because their pipeline
registers and product enables are counted with them. The corrected planned size is
36,500 placed cells before the clock tree and hold repair, 31,300 of them without ties.

RTL freeze
----------

The RTL is frozen at commit dc780f0. The first routed run called for one change before
the freeze: the core now reads the AHB reset through an hclk register, because the pin
into the core's synchroniser missed its crossing bound. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and the outline above stays
as it is.

Functional ECO: RESULT_COUNT
----------------------------

Release 1.2 adds RESULT_COUNT at ``0x20`` (see the interface note) as a functional ECO
on the routed database of release 1.1, as a change reaches a block that the chip already
holds. The RTL, model and bench of release 1.1 stay as they are. The change is a set of
patches in ``eco/result_count/`` that ``make eco-design`` applies to a copy of the design
under ``build/result_count/design``. The copy is synthesised again with the flow's own
synthesis settings, and that netlist is what equivalence proves the ECO'd netlist against.

The patched RTL changes three places:

- The slave's unmapped decode leaves out word 8 (``0x20``), so such an access is
  forwarded like a register access.
- The register block gets ``access_result`` (address bit 3) and ``record_event``. Word 8
  has the offset bits of CTRL, so ``register_write`` (``access_write`` without word 8)
  replaces ``access_write`` in the write decode and in the refusal decode. The answer
  takes ``{16'd0, result_count_q}`` for word 8, below the mask answer.
- ``record_sent`` is ``res_valid & (res_beat == 3)`` at the top, the cycle in which a
  record's fourth beat is on the port.
- The result port's ``advance`` is low in the cycle of a core reset. In release 1.1 the
  beat registers loaded the next beat in that cycle while ``res_valid`` fell, against
  the interface note. The bench of release 1.2 found it with a record cut by a core reset.

The ECO adds logic beside the existing netlist, and every splice is exact at the
registers and at the clock gate's enable, so the ECO'd netlist and the resynthesised RTL have the same next-state
function at every register for every input and state, reachable or not:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - splice
     - existing net or pin
     - new function
   * - slave state
     - D of ``u_ahb_slave/state_q[1]``
     - ``D & ~word8_taken``. ``word8_taken`` is an accepted transfer (``hsel``, ``htrans[1]``, ``hready``) in IDLE or ERROR_LAST, or an unused code, to byte ``0x0020`` of size word, with the core ready. Release 1.1 goes to ERROR_FIRST (``011``) there, and 1.2 to REQUEST (``001``), so only bit 1 differs.
   * - register writes
     - every pin of a ``u_regs`` cell on ``access_write``
     - ``register_write = access_write & ~(access_address[3] & ~access_address[13])``
   * - answer
     - D of ``u_cdc/host_rdata[31:0]``
     - with ``select = access_start & ~mask_stage_q[3] & access_address[3] & ~access_address[13]``, bits 15:0 become ``select ? result_count_q : D`` and bits 31:16 ``D & ~select``. A word-8 access is never a mask access, so the answer is valid in exactly those cycles.
   * - result port
     - ``GATE`` of the clock gate ``u_result_out/u_gate/u_cell``
     - ``advance & core_reset_n``, one gate beside the clock gate
   * - counter
     - new
     - 16 scan flops ``u_regs/result_count_q``, with the next state of the other counters, a clear on ``access_start & access_write & access_result & ~access_window`` and ``record_sent`` as the event

The delta logic is written once as a small module (``eco/result_count/delta.sv``) and
mapped by Yosys and ABC to the kit's cells with the flow's barred cells. The ECO session
reads that netlist and instantiates it into the database. The new flops take the names
that the resynthesised netlist gives them, so equivalence pairs them by name.

Placement and the clock
~~~~~~~~~~~~~~~~~~~~~~~

The new cells are placed at the mean position of their drivers and loads and legalised
with every existing cell locked, so they go into free sites and no existing cell moves.
The slave's splice lies beside the slave on the left edge, the answer splice beside the
``host_rdata`` flops and the counter beside them. ``record_sent`` is one gate beside the
result port registers, and its net crosses about 900 um to the counter, where repair
buffers it. Each new flop joins the nearest existing ``core_clk`` leaf that reaches the
clock port through buffers and inverters alone, never one behind a clock gate, whose
clock would stop while its enable is low. A leaf takes at most eight loads (the Liberty
fanout limit of the tree), counted again after each flop joins it, so the tree keeps its
cells and places. Near the answer registers six such leaves have 20 free places within
145 um. Each flop gets its own tie for the reset pin, as in the rest of the core domain.

Scan
~~~~

The 16 flops go into the chain link between the two error counter flops nearest to them,
in order of position from the upstream one, with ``scan_en`` from the nearest net of its
buffer tree with spare fanout. On release 1.1 that link is ``u_regs/count_q[0][2]`` to
``u_regs/count_q[0][1]`` in chain 6, which grows from 462 to 478 flops against 462 and
463 in the others, 3.5% over the shortest.

Trunks
~~~~~~

Release 1.1 was built with a narrower trunk rule, under which a tree net that also drove
a clock pin was a leaf and the tree builder's dummy loads counted as tree cells. The
flow rebuilds release 1.1 with that classification (``VDI_TRUNKS_AS_RELEASE_1_1``,
``flow/hooks/trunk_rule.tcl``), since its database is the start of the ECO. On its
database the two rules give the same 469 trunks: the 235 nets that drive tree cells and
register pins together drive dummy loads only, so they are leaves under both, and no
net drives a next level and a clock pin together. The measurement finds 0 violations,
so the ECO needs no change for the rule. The ``[frozen]`` table would allow only a metal
change there in any case, since it keeps release 1.1's placement and clock tree.

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair runs only on the nets that the ECO changed or added, with every other net held
(``dont_touch``), and hold repair only on the new paths' endpoints at the fast corner:
the scan links between neighbouring flops and the spliced D pins. Every net whose pins
changed loses its wire, and the incremental global route and a detailed route connect
them. Antenna repair, fill and the GDS follow as in the ECO rounds of release 1.1.

Frozen items
~~~~~~~~~~~~

``signoff/garwolin_vdi_eco1.toml`` holds the same locked limits and a ``[frozen]`` table on
release 1.1's final database:

- ``ports``, ``pins``, ``pin_order`` and ``outline``: the chip takes the block with no
  change to its pins or outline.
- ``placement``: no cell of release 1.1 moves or is removed.
- ``clock_tree``: the tree keeps its cells, places and sinks, apart from the 16 new flops,
  which ``except`` names with the reason.

Targets of the ECO: no cell removed or moved, at most 250 cells added, timing, electrical,
IR, DRC and LVS within the same limits, power at most 38.40 mW, and the ECO from release
1.1's database to its GDS in under 45 minutes at 8 threads.

Steps
~~~~~

``make signoff`` builds release 1.1 and signs it off, and then runs the ECO on its final
database. ``make eco-design`` and ``make eco-synth`` give the patched copy and its
netlist, and ``make eco-delta`` maps the delta. ``eco/result_count/run.sh`` then runs the
ECO in the flow's variant ``result_count`` and times each step:

- sign-off's extraction of release 1.1's database, one SPEF a corner, read by the session;
- the ECO session (``eco/result_count/eco.tcl``): cells, splices, placement, clock, scan,
  repair and the incremental global route;
- the detailed route of the changed nets (``flow/eco/route.tcl``, step ``signals``);
- antenna repair and fill, as in the ECO rounds of release 1.1;
- the flow's final report and the GDS.

``make signoff-eco`` signs off ``signoff/garwolin_vdi_eco1.toml`` and runs our own
checks, the views, the integration trial and the comparison of the views with release
1.1's on the ECO's database.

Speed grade 125 MHz
-------------------

Release 2.0 is a speed grade of release 1.2 at 125 MHz (8.0 ns), for a detector that
reads out about 61,000 patterns/s at 2,048 cycles a pattern. It is a new implementation
of release 1.2's function, from synthesis to GDS, in the same outline and with the same
pins, pin order and rules, so that the chip swaps the views and nothing else. The
grade's files are in ``grade125/``: ``copy.sh`` makes the design under
``build/grade125/design`` from release 1.2's patched copy (``make eco-design``) and
gives it the grade's clock and constraints, ``constraints.sh`` writes the grade's SDC
from release 1.x's, and ``config.mk`` holds the flow settings that differ. The flow
runs as the variant ``grade125``, and its ECO rounds end in ``grade125_eco``.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty setup / hold
   * - ``core_clk``
     - 8.0 ns (125 MHz)
     - 40 ns
     - 0.3 / 0.05 ns
   * - ``ahb_hclk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns, synchronous to ``core_clk``
     - 0.6 / 0.05 ns

The port budgets stay as in release 1.x, since the frame receiver's 3.8 ns and the live
view's 4.8 ns are wire and clock-to-output delays outside the block. The crossing bound
and the bound on ``core_rst_n`` become 8.0 ns.

Release 1.2 at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed database, timed against the grade's constraints with sign-off's
extraction (``grade125/path_groups.tcl``, each endpoint's worst path in the first group
that it matches), misses setup at 8.0 ns on one endpoint:

.. list-table::
   :header-rows: 1

   * - path group
     - endpoints
     - failing
     - worst setup at slow (ns)
     - worst path
     - worst hold at fast (ns)
   * - pixel input
     - 185
     - 1
     - -0.064
     - ``pix_sop`` to ``u_mask_store/u_mask2/enable_q``
     - +0.192
   * - result output
     - 75
     - 0
     - +1.675
     - ``u_result_out/res_beat[0]`` to ``res_beat[0]``
     - +0.088
   * - mask SRAM reads
     - 256
     - 0
     - +0.485
     - ``u_mask0`` ``A_DOUT[56]`` to ``u_mask_store/capture_q[0][56]``
     - +1.848
   * - SRAM inputs
     - 856
     - 0
     - +4.245
     - ``u_mask3/enable_q`` to ``u_mask3`` ``A_MEN``
     - +0.099
   * - accumulator read-modify-write
     - 2,317
     - 0
     - +1.039
     - ``gen_sum[5].u_sum/total[1]`` to ``u_accumulator/record_q[252]``
     - +0.025
   * - running sum
     - 436
     - 0
     - +2.491
     - ``gen_sum[5].u_sum/total[0]`` to ``total[34]``
     - +0.114
   * - crossings (8.0 ns bound)
     - 85
     - 0
     - +4.590
     - ``u_reset_sync/u_sync/sync_out`` to ``u_cdc/u_core_reset_sync/stage1_q``
     - no hold check
   * - reset bound (8.0 ns)
     - 40
     - 0
     - +5.034
     - ``core_rst_n`` to ``u_reset_sync/u_sync/stage1_q``
     - +0.109
   * - other register to register
     - 4,232
     - 0
     - +0.381
     - ``u_pixel_in/pixel_e4[84]`` to ``u_moments/lever_e5[15]``
     - +0.035

The one miss is a placement and sizing fault, not a logic depth one: from the input
buffer, a ``sg13g2_nand2_1`` in ``u_pixel_in`` drives 125 fF at a slew of 1.16 ns (0.93
ns) and a second ``sg13g2_nand2_1`` in ``u_mask_store`` drives 54 fF (0.82 ns), on the
way from the bottom centre to the far mask macro. Repair at 9.523 ns had no reason to
size them. No group calls for an RTL change, so the grade builds release 1.2's RTL
unchanged.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

All figures are at the slow corner with 5% OCV and 0.3 ns setup uncertainty.

- Mask SRAM read. The macro's clock-to-output at slow is 7.27 ns in the kit's Liberty
  at its smallest clock slew and load, and 7.37 to 7.39 ns at the 0.15 to 0.25 ns clock
  slew and 15 fF of the capture register within 60 um. With OCV that is 7.76 ns, plus
  0.32 ns of setup of ``sg13g2_sdfrbpq_1``, against 7.7 ns, so the read fits only with
  the SRAM clock ahead of the capture registers. In release 1.2 the read had 0.485 ns
  at 8.0 ns with a lead of about 1.05 ns, so it needs a lead of at least 0.57 ns. The
  accumulator macro's 5.24 to 5.27 ns (5.53 ns with OCV) leaves 1.8 ns without any
  lead.
- SRAM inputs. A lead shortens every path into the macros by its length and lengthens
  their hold margin by the same amount, since the macro samples earlier. Their worst
  setup slack was 4.2 ns at a lead of 1.05 ns, so setup binds only near 5 ns of lead.
  The macro input hold is 1.03 ns on ``A_DIN`` and ``A_BM`` and 0.89 ns on ``A_ADDR`` at
  slow, 0.36 to 0.41 ns at fast, where the lead shrinks to about 0.4 ns. The worst input
  hold had 0.099 ns after repair.
- The lead window stays at 0.9 to 1.2 ns at slow, as in release 1.x. At 0.9 ns the read
  keeps about 0.33 ns. A larger lead would add read slack and remove hold cells at the
  macro inputs, but it needs a longer early branch for each of the eight macros, and
  the window that the SRAM branch and our clock check already hold gives positive read
  slack. The lead is measured against the mean register arrival, while the read ends at
  the capture registers of its own macro, which may arrive earlier. Sign-off's setup on
  those registers judges the read itself.
- Pixel input. The 3.8 ns budget counts from the mean register clock arrival, so 8.0 -
  0.3 - 3.8 = 3.9 ns remain for the input buffer, the logic and the setup of the first
  register, about 3.5 ns of cells and wire. The pin registers stand at the bottom
  centre. The mask enables are the only input paths that reach a macro corner.
- Result output. 8.0 - 0.3 - 4.8 = 2.9 ns remain for the clock-to-output of the result
  registers at the pins and the wire to the port. Release 1.2 had 1.68 ns left.
- Running sum. The 36-bit add with clear had 2.49 ns left, so the one-cycle loop stays.
- Crossings. The 8.0 ns bound applies to each path into a synchroniser or out of a held
  register, without clock latency. The worst had 3.4 ns of delay.
- Scan shift stays at 40 ns. Its hold is that of the functional tree.
- Power. Release 1.2's 38.31 mW at 105 MHz scales to 45.6 mW at 125 MHz. The grade's
  target is at most 47.0 mW on the workload's activity.

What changes
~~~~~~~~~~~~

- Synthesis maps for 8.0 ns (``ABC_CLOCK_PERIOD_IN_PS``) with the same script, scan
  flops and clock gates.
- Global route. Release 1.1's global route needed up to 26 of its 30 congestion
  iterations, and in runs 25 and 28 it stopped (GRT-0183, heap underflow) right after
  the router took the wide rule off a congested trunk. At 8.0 ns on release 1.x's
  floorplan (run 42) nearly all overflow in the iteration reports lay on a few wide-rule
  trunks routed straight over an accumulator macro, where no vertical track is free
  (usage 200 on capacity 0), and the mouths of the channels kept at most 51% of their
  horizontal tracks. The tree builder clusters by distance alone, so about 15 trunks join
  a buffer in an accumulator channel to buffers beyond the next macro. A wider channel
  (200 um) made it worse: 65 iterations, and the rule came off two trunks. Moving the tree
  buffers round the macros did not keep the router off them, and the run stopped with
  GRT-0183 (run 43). The grade therefore keeps release 1.x's floorplan and gives every
  trunk whose driver and one of its loads lie on opposite sides of a macro (the box
  between them overlaps the macro) the default rule from the start
  (``flow/hooks/trunks_across.tcl``). With 24 to 26 such trunks the router needed 7 or 8
  iterations and took no rule off (run 44). The detailed route takes every trunk at the
  default rule in any case.
- Clock tree. The tree builder places a branch point where the straight lines meet, and
  one that falls on an accumulator is legalised into the opening above or below it. In
  the grade's first full run (run 45) a chain of three such buffers zigzagged across
  ``u_acc1``, each link routed out through the channel mouth and back, and the
  ``core_clk`` spread at slow reached 0.599 ns on the routed database against 0.5 ns.
  After the tree is built, each tree buffer inside a macro column whose wires go round
  a macro moves to the opening, or to the central band beside the column, where its
  wires to its driver and loads are shortest when routed round the macros
  (``trunks_across::place_buffers``). On run 45's placement that moved 14 buffers, and
  the spread at global route fell from 0.521 to 0.371 ns (run 46).
- Clock trunks. The grade is laid out with the trunk rule of ``rules/clock_trunks.tcl``
  (``VDI_TRUNKS_AS_RELEASE_1_1 = 0``), so a net that drives a next tree level and a
  register together is a trunk from the tree stage on, and its register pins get free
  Metal4 tracks there. The tree builder hangs registers on two such nets in the grade.
  Its ``[frozen]`` table keeps only ports, pins, pin order and outline, so the rule
  applies to a new layout.
- Floorplan, SRAM lead, grid, pins, padding and reserved tracks are release 1.x's.
- ECO rounds. Sign-off of run 45 read one SRAM output at 64.04 fF against its limit of
  64 fF, where the last round, on the same extraction, read it within the limit. The
  grade's rounds judge SRAM outputs 2% below their load limit
  (``flow/eco/macro_load_margin.tcl``), so such a pin gets its buffer.
- Repair, the tree stage's hold pass and the ECO rounds use the grade's SDC. An ECO
  round whose repair changes nothing ends there, and its input becomes its output,
  since in release 1.1 each idle round took about 7 minutes to route and write the same
  layout again.
- ``signoff/garwolin_vdi_125.toml`` holds the locked limits of the grade, the grade's
  SDC and a ``[frozen]`` table on release 1.2's final database that keeps ports, pins,
  pin order and outline.
