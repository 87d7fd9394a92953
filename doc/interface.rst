Garwolin-VDI interface
======================

Garwolin-VDI has two clock domains. The pixel and result ports run on ``core_clk``
(105 MHz, or 125 MHz in the speed grade of release 2.0). The AHB-Lite slave runs on ``ahb_hclk`` (50 MHz), which is asynchronous to
``core_clk``. This note gives what is seen at the ports and registers, and is meant to
be complete enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 105 MHz, or 125 MHz in the speed grade. Must run while ``core_rst_n`` is low.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``core_clk``. Minimum low time 32 ``core_clk`` cycles.
   * - ``pix_valid``
     - in
     - 1
     - A pixel beat is present. The stream cannot be stalled.
   * - ``pix_sop``
     - in
     - 1
     - Start of pattern. Read only when ``pix_valid`` is high.
   * - ``pix_tag``
     - in
     - 12
     - ``{pass[3:0], position[7:0]}``. Read only with ``pix_valid`` and ``pix_sop`` high.
   * - ``pix_data``
     - in
     - 96
     - Eight 12-bit unsigned pixels. Lane ``l`` (bits ``12l+11:12l``) carries pixel ``8b+l`` of beat ``b``.
   * - ``res_valid``
     - out
     - 1
     - A result beat is present.
   * - ``res_beat``
     - out
     - 2
     - Beat number 0 to 3 of the result record.
   * - ``res_pos``
     - out
     - 8
     - Scan position of the result, held for all four beats.
   * - ``res_data``
     - out
     - 64
     - Result record word ``res_beat``.
   * - ``ahb_hclk``
     - in
     - 1
     - AHB clock, 50 MHz.
   * - ``ahb_hresetn``
     - in
     - 1
     - AHB reset, active low. Asserted asynchronously, released synchronously to ``ahb_hclk``. Minimum low time 4 ``ahb_hclk`` cycles.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs. ``ahb_hresp`` is 1 for ERROR.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the core reset synchroniser and holds every clock gate open. Tie low in functional use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chain inputs and outputs. ``scan_out`` reads 0 in the RTL and is connected by scan stitching.

Pixel stream
------------

A pattern is 2,048 beats in raster order, 16 beats per row of 128 pixels. Beat ``b``
holds row ``y = b / 16`` and columns ``x = 8 (b mod 16) + l`` for lanes ``l = 0..7``.
A beat is a cycle with ``pix_valid`` high. Gaps between beats are allowed but never
needed, so patterns can be sent back to back at one pattern per 2,048 cycles.

A beat with ``pix_sop`` high is beat 0 of a new pattern and carries its tag. The pattern
is open from that beat until its beat 2047 has been received, which closes it.

.. list-table:: Beat handling while ``ENABLE`` is set
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``pix_sop`` with no open pattern
     - Opens a pattern on this beat.
   * - ``pix_sop`` while a pattern is open (beats 1 to 2047 not all received)
     - The open pattern is aborted and ABORT_COUNT is incremented. The beat opens a new pattern. This includes a ``pix_sop`` in the slot of beat 2047.
   * - beat 2047 received
     - The pattern closes. The next beat needs ``pix_sop``.
   * - beat without ``pix_sop`` and no open pattern
     - Orphan beat. It is ignored and ORPHAN_COUNT is incremented.
   * - tag with ``position >= LENGTH`` or ``pass >= PASSES``
     - The pattern is opened, takes its 2,048 beats and is then dropped without touching the accumulators. TAG_COUNT is incremented at the opening beat.
   * - ``ENABLE`` cleared while a pattern is open
     - The open pattern is discarded and ABORT_COUNT is incremented.

While ``ENABLE`` is clear, every beat is ignored and no counter moves. After ``ENABLE``
is set, only a beat with ``pix_sop`` opens a pattern. Register writes take effect at
a core clock edge, so a beat that arrives within a few cycles of the write may be
handled under either setting. Software should set ``ENABLE`` before the first
``pix_sop``.

Sums
----

Each closed pattern with a valid tag gives seven sums. Pixel values ``p`` are 12-bit
unsigned and weights ``w`` are 4-bit signed (-8 to 7).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - sum
     - definition over the pattern
     - range and saturation
   * - ``S0..S3``
     - ``sum of p * w_m`` for mask ``m``
     - signed 36-bit. Saturates at -2^35 and 2^35-1
   * - ``I``
     - ``sum of p``
     - unsigned 36-bit. Saturates at 2^36-1
   * - ``MX``
     - ``sum of x * p``
     - unsigned 36-bit. Saturates at 2^36-1
   * - ``MY``
     - ``sum of y * p``
     - unsigned 36-bit. Saturates at 2^36-1

One pattern cannot overflow any sum. Saturation occurs only in the accumulation over
passes. A disabled mask (MASK_ENABLE bit clear) has a sum of zero, whatever was run
before it was disabled.

Accumulation over passes
------------------------

A scan line has LENGTH positions (1 to 256) and is repeated PASSES times (1 to 16).
Each position has one 256-bit accumulator record and one started bit. The last pass is
``PASSES-1``.

.. list-table:: Events on the started bit of position ``x``
   :header-rows: 1
   :widths: 45 55

   * - event
     - started bit
   * - ``ENABLE`` written from 0 to 1, or core reset
     - every bit cleared
   * - a pattern of pass 0 at ``x`` opens
     - cleared
   * - a pattern at ``x`` that is not of the last pass closes
     - set
   * - a pattern of the last pass at ``x`` closes
     - cleared (for ``PASSES = 1`` pass 0 is the last pass)

The stream carries no line number, so software starts each line by setting ``ENABLE``
from 0 to 1, which clears every started bit. With ``ENABLE`` left set the started bits
carry over, and a later pass at a position whose last pass did not close adds to the
earlier line's record.

Events are applied in the order of the beats that cause them. A closing pattern uses
the started bit as it stood when the pattern opened, and the stored record as written
by every earlier closed pattern.

.. list-table:: Accumulation when a valid pattern at position ``x`` of pass ``p`` closes
   :header-rows: 1
   :widths: 35 65

   * - case
     - new record
   * - ``p = 0``
     - The pattern's sums. Flags clear.
   * - ``p > 0`` and started bit set
     - Stored record plus the pattern's sums, saturating each sum. Flags are those stored, with SATURATED also set if an add saturated.
   * - ``p > 0`` and started bit clear
     - The pattern's sums, with INCOMPLETE set.

A record that is not of the last pass is written back to position ``x``. A record of the
last pass is sent on the result port and is not written back. A pass-0 pattern that
repeats a position restarts its record, and a repeated tag in a later pass adds again.
Passes that are skipped between pass 1 and the last pass are not detected. Aborted and
dropped patterns change neither the records nor the started bits, except that a pass-0
opening clears the bit as given above.

Result record
-------------

The record is sent as four beats on consecutive cycles, ``res_beat`` 0 to 3, with
``res_pos`` held at the position. Beat ``k`` is ``record[64k+63:64k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - record bits
     - field
     - notes
   * - ``35:0``
     - ``S0``
     - two's complement
   * - ``71:36``
     - ``S1``
     - two's complement
   * - ``107:72``
     - ``S2``
     - two's complement
   * - ``143:108``
     - ``S3``
     - two's complement. Zero when ``NUM_MASKS = 3``
   * - ``179:144``
     - ``I``
     -
   * - ``215:180``
     - ``MX``
     -
   * - ``251:216``
     - ``MY``
     -
   * - ``252``
     - SATURATED
     - some add into this record saturated
   * - ``253``
     - INCOMPLETE
     - a later pass found its position not started
   * - ``255:254``
     - reserved
     - zero

The fourth beat of a result leaves at most 14 cycles after the pattern's last beat
enters. Counting the ``core_clk`` edge that samples beat 2047 on the pins as edge 0,
the edge at which the receiver samples result beat 3 is edge 12. The result port has
no back-pressure. Results leave in the order in which their patterns close. While
``res_valid`` is low, ``res_beat``, ``res_pos`` and ``res_data`` keep the values of the
last result beat. They are undefined before the first result after power-up. Release
1.1 breaks this rule in one case: when a core reset cuts a record short, the three
outputs take the next beat's values in the cycle in which ``res_valid`` falls. Release
1.2 keeps the last beat there too.

AHB-Lite slave
--------------

Only 32-bit accesses (``ahb_hsize = 3'b010``) to word-aligned addresses are served.
SEQ transfers are served like NONSEQ, so a burst is served beat by beat. Any other size
or alignment, and any unmapped address, gets a two-cycle ERROR response without wait
states and no effect, and does not set ACCESS_ERROR. IDLE and BUSY transfers get a
zero-wait OKAY.

Every served access crosses into the core domain, so the data phase has wait states
(``ahb_hreadyout`` low) until the core has answered. The slave raises its request in the
second cycle of the data phase, once the handshake of the previous access has returned
to zero. The request passes two ``core_clk`` stages, the core answers two ``core_clk``
cycles after taking it for a register and six for the mask window (SRAM pin registers,
macro and capture), and the acknowledge passes two ``ahb_hclk`` stages. An access that
follows the previous one with fewer than three idle cycles between them waits for the
request and the acknowledge to fall through both synchronisers first. The table gives
the wait states of each kind of access at ``ahb_hclk`` = 50 MHz. The maximum allows one
more cycle at each synchroniser whose first stage samples its input as it changes.

.. list-table:: Wait states of a served access, ``ahb_hclk`` cycles
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - ``core_clk`` 105 MHz, typical (maximum)
     - ``core_clk`` 125 MHz, typical (maximum)
   * - register, three or more idle cycles before
     - 5 to 6 (7)
     - 5 (7)
   * - register, back to back (a burst)
     - 7 to 8 (10)
     - 6 to 7 (10)
   * - mask window, three or more idle cycles before
     - 7 to 8 (9)
     - 7 (8)
   * - mask window, back to back (a burst)
     - 9 to 10 (12)
     - 8 to 9 (11)

Reads and writes take the same time. An access that the core answers with ERROR has the
wait states of a register access and then the two-cycle ERROR response.

``ahb_hrdata`` holds its value through wait states and between transfers. It changes
only in the last cycle of an OKAY data phase or the first cycle of an ERROR response,
and ``ahb_hresetn`` clears it.

.. list-table:: Address map
   :header-rows: 1
   :widths: 20 40 40

   * - byte address
     - release 1.1
     - release 1.2
   * - ``0x0000..0x001F``
     - registers, below
     - registers, below
   * - ``0x0020..0x0023``
     - unmapped. ERROR
     - RESULT_COUNT
   * - ``0x0024..0x7FFF``
     - unmapped. ERROR
     - unmapped. ERROR
   * - ``0x8000..0xFFFF``
     - mask window, 8,192 words
     - mask window, 8,192 words

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE. Writing 1 while it reads 0 clears every started bit.
   * - ``0x04``
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY (RO). Sticky bits, cleared by writing 1: bit 8 ABORTED, bit 9 ORPHAN, bit 10 TAG_ERROR, bit 11 SATURATED, bit 12 ACCESS_ERROR
   * - ``0x08``
     - LINE
     - RW
     - LENGTH 256, PASSES 1
     - bits 8:0 LENGTH (1 to 256), bits 20:16 PASSES (1 to 16)
   * - ``0x0C``
     - MASK_ENABLE
     - RW
     - ``0xF``
     - bits 3:0, one per mask. With ``NUM_MASKS = 3`` bit 3 reads 0
   * - ``0x10``
     - ABORT_COUNT
     - RO, write clears
     - 0
     - bits 15:0, aborted patterns, saturating at 0xFFFF
   * - ``0x14``
     - ORPHAN_COUNT
     - RO, write clears
     - 0
     - bits 15:0, orphan beats, saturating
   * - ``0x18``
     - TAG_COUNT
     - RO, write clears
     - 0
     - bits 15:0, patterns dropped for their tag, saturating
   * - ``0x1C``
     - SAT_COUNT
     - RO, write clears
     - 0
     - bits 15:0, closing patterns whose add saturated at least one sum, saturating
   * - ``0x20``
     - RESULT_COUNT (release 1.2)
     - RO, write clears
     - 0
     - bits 15:0, result records whose beat 3 has left on the result port, saturating

Unused register bits read 0 and ignore writes. BUSY is set while a closed pattern is
still in the pipeline, its accumulator update or its result output. A pattern dropped
for its tag also sets BUSY while its last beat passes the pipeline. An open pattern
does not set BUSY. Counting as edge 0 the ``core_clk`` edge that samples beat 2047 on the
pins, BUSY is set after edges 0 to 11 and clear from edge 12, at which result beat 3 is
sampled. A sticky STATUS bit is set whenever its counter would increment,
including when the counter has saturated. An event in the same cycle as a write that
clears its counter or sticky bit is kept, so the counter reads 1 and the bit stays set. ACCESS_ERROR is set by every access that the
core answers with ERROR.

RESULT_COUNT counts a record in the cycle in which ``res_valid`` is high with
``res_beat`` at 3, so a line of N positions with P passes adds N once its last pass
has been sent, and nothing on the earlier passes. A record cut short by a core reset
is not counted, and the core reset clears the counter. Records that drain after ENABLE
is cleared are counted too. RESULT_COUNT has no STATUS bit.
The scan controller compares it, line by line, with the records that the live view
received.

Mask window
~~~~~~~~~~~

Pixel ``n`` (0 to 16,383, raster order) has a 16-bit weight entry at byte address
``0x8000 + 2n``. Word ``w`` holds pixel ``2w`` in bits 15:0 and pixel ``2w+1`` in bits
31:16. In each entry, mask ``m`` is the signed nibble at bits ``4m+3:4m``. With
``NUM_MASKS = 3`` each entry keeps and returns all 16 bits, and nibble 3 is not used. Mask
contents are undefined at power-up and are kept through either reset.

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - outcome
   * - CTRL, STATUS and the counters
     - Served at any time.
   * - write to LINE with LENGTH outside 1..256 or PASSES outside 1..16
     - ERROR, no change.
   * - write to LINE or MASK_ENABLE while ENABLE or BUSY is set
     - ERROR, no change.
   * - read of LINE or MASK_ENABLE
     - Served at any time.
   * - any access to the mask window while ENABLE or BUSY is set
     - ERROR, no change. The pixel stream keeps every mask read cycle.
   * - any access while the core domain is in reset
     - ERROR, no change.
   * - any access while ``ahb_hresetn`` is low
     - Ignored. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

ENABLE and BUSY are judged in the core domain when the access arrives there. A write to
CTRL that sets ENABLE is ordered before any later access, because the slave takes one
access at a time.

Resets
------

Each domain has its own reset. Neither port accepts a transfer while the logic behind it
is in reset.

``core_rst_n`` is synchronised to ``core_clk`` by two stages, on both edges. The core
logic is reset synchronously from the synchronised signal, so every core effect of the
reset, and of its release, appears at the third rising edge of ``core_clk`` after the pin
changes (the fourth where the change falls in the first stage's sampling window), or at
the first with ``test_mode`` high.
``test_mode`` bypasses the synchroniser. ``ahb_hresetn`` resets the ``ahb_hclk`` flops
directly.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - core reset, pixel side
     - From the third rising edge of ``core_clk`` after ``core_rst_n`` falls (see above), ``res_valid`` is low, the open pattern and the pipeline are discarded, and beats are ignored until the release has passed the synchroniser. A result in progress is cut short. Counters, LINE, MASK_ENABLE, CTRL and the started bits return to their reset values. Mask contents and accumulator records are kept, but the cleared started bits make a later pass ignore the records.
   * - core reset, AHB side
     - The slave sees the core reset within three ``ahb_hclk`` cycles of the core's own reset, which is at most two ``core_clk`` and three ``ahb_hclk`` cycles after ``core_rst_n`` falls. A pending access then ends with ERROR, and its request is withdrawn before the core leaves reset, so it is never carried out afterwards. It may have been carried out before the reset took effect, so software repeats a mask-window write that ends this way. New accesses get ERROR until the slave sees the release, at most three ``ahb_hclk`` cycles after the core's own release.
   * - AHB reset
     - The slave returns to idle with ``ahb_hreadyout`` high. An access that the core had already taken completes in the core, and its answer is dropped. The core ignores the request line while it sees ``ahb_hresetn`` low.
   * - both resets together
     - Each side behaves as above. An access in the first cycle after release is served, once the core release has been seen by the slave.

The first access in the first ``ahb_hclk`` cycle after ``ahb_hresetn`` rises is served
normally, provided the core is out of reset.

The minimum core reset length is set by the slowest event it must cover. The slave sees
the core reset after at most two ``core_clk`` cycles (synchroniser) plus three
``ahb_hclk`` cycles, and withdraws the request one ``ahb_hclk`` cycle later, which is
4 x 20 ns + 2 x 9.523 ns = 99 ns, or 11 ``core_clk`` cycles. The core's own request
synchroniser then needs two more cycles to read the withdrawn request, giving 13. The
pipeline flush needs 14 cycles, which the synchronous reset covers in one. We specify
32 cycles (305 ns), more than twice the need. The AHB reset must outlast an access that the core has
already taken, so that its answer is dropped before the slave can make a new request.
The longest core access, from taking the request to raising the acknowledge, is six
``core_clk`` cycles (57 ns), and the core needs two more cycles to see the reset through
its synchroniser, 76 ns in all. Four ``ahb_hclk`` cycles (80 ns) cover it, so we specify
four.

Test mode
---------

With ``test_mode`` high the core reset synchroniser is bypassed and every clock gate is
held open. ``scan_en`` selects shift in the scan flops that the flow inserts. Both
clocks are driven at 25 MHz from the tester in shift mode.

Because every gated register loads in every cycle, a pattern streamed with ``test_mode``
high also sums whatever its idle cycles carry, the result port does not hold its last
beat while ``res_valid`` is low, and the record is not defined. When mask ``m`` has the
same weight ``w_m`` at every pixel, ``pix_data`` is zero in idle cycles and each
``pix_sop`` comes at least three cycles after the previous pattern's last beat, ``S_m``
is ``w_m`` times ``I``, also over passes.

Speed grades
------------

Releases 1.1 and 1.2 run ``core_clk`` at 105 MHz. Release 2.0 is the same function at
125 MHz, in the same outline and with the same pins. Ports, registers, the address map
and every figure given in cycles are the same in both grades. The figures in
nanoseconds that follow from the core clock are:

.. list-table::
   :header-rows: 1

   * - figure
     - 105 MHz (releases 1.1 and 1.2)
     - 125 MHz (release 2.0)
   * - ``core_clk`` period
     - 9.523 ns
     - 8.0 ns
   * - throughput at 2,048 cycles a pattern
     - about 51,000 patterns/s
     - about 61,000 patterns/s
   * - result latency, 12 cycles (limit 14)
     - 114 ns
     - 96 ns
   * - core reset as seen by the slave, then withdrawn (4 ``ahb_hclk`` + 2 ``core_clk``)
     - 99 ns, 11 cycles
     - 96 ns, 12 cycles
   * - minimum core reset, 32 cycles
     - 305 ns
     - 256 ns
   * - longest core access and its synchroniser (8 ``core_clk``), covered by 4 ``ahb_hclk``
     - 76 ns
     - 64 ns

The need for the core reset rises from 13 to 14 cycles at 125 MHz and stays well inside
32. ``ahb_hclk`` stays at 50 MHz in both grades.
