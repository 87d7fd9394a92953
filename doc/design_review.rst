Garwolin-VDI design review
==========================

The plan was reviewed twice against the requirements, by working concrete cases through
it. The first round covered ordinary operation, limits and mode changes, and the
budgets (rows R1 to R11). The second round covered resets, ENABLE, the started vector
and the power grid (rows S1 to S6). Each row gives the failing case, its severity, the
fix now in the interface note or the plan, and the bench run or flow run that covers
it. Bench runs are named by their plusargs (``test=core_reset``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A core reset alone after an odd number of accesses left a toggle handshake out of step, so the core replayed the last access after release and an early STATUS read returned stale data.
     - Four-phase handshake. Each reset drops its own half to idle, the slave requests only with the acknowledge low and the core out of reset, and a pending access ends with ERROR before the core leaves reset. Core reset at least 32 cycles.
     - bench ``test=core_reset``: reset started in each core cycle of a write and of a read, at 32 cycles, then an access in the first cycle after release
   * - R2
     - high
     - A resynchroniser on ``ahb_hresetn`` kept the slave in reset for two cycles after release, so a NONSEQ in the first cycle was lost with OKAY.
     - The hclk flops take ``ahb_hresetn`` directly, and it is timed as an AHB input.
     - bench ``test=ahb_reset``: CTRL written in the first hclk cycle after release and read back
   * - R3
     - high
     - A pass-0 pattern aborted after a completed line left the old record, and later passes added to it.
     - Started vector. A later pass whose bit is clear adds to zero and sets INCOMPLETE.
     - bench ``test=review``: a line completed, then pass 0 aborted at one position of the next line (group ``R3 restart``); ``test=abort``: passes that find their bit clear
   * - R4
     - medium
     - A ``pix_sop`` in the slot of beat 2047 was not an abort by the first wording, so a pattern could close on the next pattern's first beat.
     - Any ``pix_sop`` while a pattern is open aborts it and opens a new one.
     - bench ``test=abort``: sop in slots 2046, 2047 and one beat after 2047
   * - R5
     - medium
     - ``core_rst_n`` falling during a mask write could flip ``A_MEN``, ``A_WEN`` or the address inside the macro's setup and hold window.
     - Every SRAM input is driven from a register with no reset.
     - CI floorplan check (macro input drivers), bench ``test=both_resets`` (reset during mask writes, other words read back)
   * - R6
     - medium
     - Visits A, B (pass 0) and C (pass 1) at one position gave A+B+C by one sentence and B+C by another.
     - A pass-0 visit restarts the record, later passes add.
     - bench ``test=review`` (A, B, C case, group ``R6 repeats``), ``test=saturation``
   * - R7
     - medium
     - A mask-window read during traffic either stole a mask read cycle or held ``ahb_hreadyout`` low for hundreds of cycles.
     - Every mask-window access while ENABLE or BUSY is set gets ERROR.
     - bench ``test=ahb``: mask reads and writes during traffic, sums against the model
   * - R8
     - medium
     - A mask disabled after a run kept its last weights in gated registers, so its sum depended on history.
     - A disabled mask loads zero weights before its registers are gated.
     - bench ``test=review`` (group ``R8 disable``): MASK_ENABLE 0xF, then 0x7, 0x0 and 0xA between runs
   * - R9
     - high
     - With every fifth track reserved, some rails had their via stack on a reserved track and could not reach TopMetal1.
     - Grid and reserved tracks from one track-grid definition, rails joined through Metal4 straps placed between reserved tracks.
     - runs 04 and 12 (routed databases, run 12 after the ECO): reserved tracks 0 by our measurement, and sign-off's grid, LVS and IR checks pass
   * - R10
     - medium
     - An early SRAM clock of 0.6 ns left -0.28 ns of hold at the SRAM inputs at the slow corner.
     - Early window of 0.9 to 1.2 ns, hold cells at the SRAM inputs budgeted.
     - runs 04 and 05: SRAM pin hold at slow and fast after the tree and after routing, with the number of hold cells; run 12: hold met at every corner in sign-off, SRAM clock lead 0.915 to 1.157 ns at slow
   * - R11
     - medium
     - Itemised, the cell estimate reached about 20,000 placed cells, not 31,000.
     - Cells counted at the first synthesis, planned size corrected if still off, no padding.
     - run 02: first synthesis, cells by unit
   * - S1
     - high
     - An asynchronously reset control register feeding the reset-free SRAM pin registers could change their inputs inside the setup window when ``core_rst_n`` fell, and corrupt a mask word.
     - The core domain has no asynchronous reset. ``core_rst_n`` passes a two-stage synchroniser and resets the core synchronously.
     - bench ``test=both_resets`` (reset during mask writes), CI floorplan check (macro input drivers)
   * - S2
     - high
     - Clearing ENABLE inside a pattern either left BUSY set for ever or let the next pattern's beats complete the old one.
     - Clearing ENABLE discards the open pattern and counts it as aborted. BUSY covers only closed patterns. After ENABLE is set only ``pix_sop`` opens a pattern.
     - bench ``test=abort`` (group ``enable clear``): ENABLE cleared at beat 700 of a pattern and set at beat 900 of another
   * - S3
     - high
     - A stale started bit from an abandoned line let a later pass add an old record without INCOMPLETE.
     - ENABLE set clears the vector, a pass-0 opening clears its bit, and a last-pass close clears it after its own update.
     - bench ``test=review``
   * - S4
     - medium
     - A reset of one domain cleared held address, data or answer registers while the other domain sampled them.
     - The held registers have no reset and load only while a request or an answer is prepared.
     - bench ``test=core_reset``, ``test=ahb_reset``
   * - S5
     - medium
     - A 1.6 um Metal5 strap between reserved tracks left 0.15 um to a minimum wire on the track, below the kit's spacing.
     - Metal5 straps and via pads at most 1.40 um wide, centred between reserved tracks. The measurement places a minimum-width wire on each reserved track.
     - run 04: reserved-track measurement with a minimum wire on every track, 0 violations
   * - S6
     - medium
     - After a lost pass 0 every later pass restarted the record, so the result held only the last pass.
     - Every write-back except the last sets the started bit, and INCOMPLETE is stored in the record, so later passes add to it and keep the flag.
     - bench ``test=review``
