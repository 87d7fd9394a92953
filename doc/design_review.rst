Garwolin-VDI design review
==========================

The plan was reviewed three times against the requirements, by working concrete cases
through it. The first round covered ordinary operation, limits and mode changes, and
the budgets (rows R1 to R11). The second round covered resets, ENABLE, the started
vector and the power grid (rows S1 to S6). The third round covered the plan of the
functional ECO that adds RESULT_COUNT in release 1.2, with its RTL patch, on release
1.1's final database (rows T1 to T14), and T15 is a fault that its bench found. The
fourth round covered the plan of the 125 MHz speed grade of release 2.0 (rows G1 to G6),
and G7 and G8 are faults that its first runs found. Row U1 is a fault in the plan's
reading of the first manufacturability rule, found after release 2.0. Each row gives the failing case, its severity,
the fix, and the bench run, test or flow run that covers it. The fixes of rows R and S
are in the interface note or the plan, and those of rows T1 to T4 and T15 are in the
ECO and its bench. A row of severity none gives a case that was worked through and found
sound. Bench runs are named by their plusargs (``test=core_reset``).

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
   * - T1
     - high
     - The ECO plan lets each new flop join the nearest ``core_clk`` leaf with fewer than eight sinks, and does not keep it off gated leaves. Seen from the ``host_rdata`` and ``count_q`` flops of run 34, the nearest such leaves are ``clknet_leaf_90`` (41 um, two free places) and ``clknet_leaf_75`` (65 um, one), and the next is ``clknet_2_2__leaf_gen_tree[1].u_tree/sum_clk`` (93 um, five sinks), whose gate opens only while a beat passes E5. A counter flop there misses every record whose beat 3 leaves after the stream has stopped, so a line with LENGTH 1, PASSES 1 and one pattern reads 0, and a clearing write while no beats flow is lost. Of the 410 leaves with four sinks or fewer in run 34, 337 are behind a clock gate and 73 are not, so the plan's count of 324 takes gated leaves in.
     - A new flop joins only a leaf that reaches the ``core_clk`` port through buffers and inverters alone, and a leaf's sinks are counted again after each flop joins it, so no leaf passes eight. Near the counter, ``clknet_leaf_90``, ``75``, ``84``, ``76``, ``88`` and ``102`` have 20 free places within 145 um.
     - ECO run: a query that traces the clock pin of every new flop to ``core_clk`` with no clock gate on the way. Sign-off's equivalence of the ECO against the patched copy's synthesis, and ``test=result_count`` on the final netlist
   * - T2
     - high
     - The ECO plan patches the RTL only, so the design copy keeps release 1.1's model, vector generator and testbench, which take 0x20 as unmapped. We built the testbench on the patched copy and ran its ten runs. Nine pass, and ``test=ahb`` fails in group ``unmapped`` ("write 0020 size 2 answered OKAY, expected ERROR", and the same for the read). No run reads or clears RESULT_COUNT while records are sent, so the count, its clear and its resets go untested, and the ECO's sign-off fails its bench check.
     - Patches of the model, the vector generator and the testbench beside the ECO, which ``make eco-design`` applies to the copy alone. 0x20 leaves the unmapped group, which keeps 0x24, 0x28 and 0x3C. A new run reads 0x20 after lines of N positions and P passes, in the first access after each reset, and after records that drain with ENABLE clear, and it clears the counter in each core cycle around a record's beat 3. The write's answer carries the value from before the clear, so that value plus the next read must equal the records sent.
     - bench ``test=ahb`` (group ``unmapped``) and ``test=result_count`` on the patched copy, on RTL and on both netlists
   * - T3
     - medium
     - RESULT_COUNT saturates at 0xFFFF after 65,535 records. Each record needs a closed pattern of 2,048 beats, so a bench run would take at least 134.2 million core cycles (1.28 s of simulated time), about 440 times the simulated time of the workload run, while sign-off gives all runs together 40 s. No bench run can reach the saturating branch or catch a mutant in it.
     - A unit test of ``vdi_regs`` from the patched copy holds ``record_event`` high for 65,536 cycles and checks that the count holds at 0xFFFF, then clears it in an event cycle and expects 1.
     - unit test of ``vdi_regs`` (``eco/result_count/unit_test.sh``), which must also reject a counter that wraps (``tests/cases/result_count_wrap.patch``)
   * - T4
     - low
     - The ECO plan names the 16 new flops under ``except`` of the ``[frozen]`` table, but the ECO's sign-off configuration has ``except = []``. We ran sign-off's frozen check on a copy of run 34's database with one flop added to ``clknet_leaf_76_core_clk_regs``, and it failed ``clock_tree`` with "u_regs.result_count_q[0]$_SDFFE_PN0P_ (added)".
     - ``except`` names the flops as the check prints them (``u_regs.result_count_q*``), under the reason that the configuration already gives.
     - sign-off's frozen check of the ECO
   * - T5
     - none
     - Reads and writes at 0x1C, 0x20, 0x24, 0x28, 0x3C and 0x8020 were traced through the slave, the crossing, the register block and the answer, in release 1.1 and with the patch. 0x20 went to ERROR_FIRST with no request and now goes to REQUEST. The core then sees word 8 (address bit 3 set, window clear, offset of CTRL), where ``register_write`` is low and nothing is refused, so a read answers the count and a write clears it. 0x24, 0x28 and 0x3C stay unmapped, 0x1C stays SAT_COUNT, and 0x8020 stays a mask access, because the window bit keeps ``result_access``, ``select`` and the new term of ``register_write`` low. The splices were compared with the patched RTL for every input and state. The slave's next state differs only for an accepted word access to 0x0020 with the core ready in IDLE, ERROR_LAST or the codes 100, 110 and 111, and only in bit 1. ``access_write`` reaches two ``u_regs`` cells in run 34's netlist (``_0823_`` and ``_0824_``), and both take ``register_write``. With ``select`` high, ``answer_valid`` is high, and with ``access_start`` low both versions hold ``host_rdata``. Core words 9 to 15, which the slave never forwards, act as RESULT_COUNT in both.
     - None needed.
     - sign-off's equivalence of the ECO, bench ``test=ahb``
   * - T6
     - none
     - A write to 0x20 loads ``{15'd0, record_event}``, so the counter reads 1 when beat 3 is on the port in the cycle of the clear and 0 otherwise, as the interface note requires. The write's answer carries the count from before the clear.
     - None needed.
     - ``test=result_count`` (group ``clear sweep``), unit test of ``vdi_regs``
   * - T7
     - none
     - ``word8_taken`` needs ``host_core_ready``, so a 0x20 access pending at a core reset ends with ERROR as before, and one in the first cycles after the core leaves reset gets ERROR until the slave sees the release and then reads 0. The first NONSEQ to 0x20 after ``ahb_hresetn`` rises goes from IDLE to REQUEST. A clear that the core has taken before an AHB reset completes in the core, as for the other counters. The counter takes the core domain's synchronous reset.
     - None needed.
     - ``test=core_reset``, ``test=ahb_reset`` and ``test=both_resets`` read RESULT_COUNT in their register checks after each reset, and ``test=result_count`` (group ``core reset``) reads it after a core reset in mid-line. A 0x20 access pending at a core reset is not a case of its own.
   * - T8
     - none
     - ENABLE gates only the acceptance of beats in ``vdi_pixel_in``, so closed patterns drain and their records are counted after ENABLE clears. A core reset clears ``valid_q`` of ``vdi_result_out`` and the counter at the same edge. A record cut after beats 0 to 2 is not counted, and a beat 3 on the port in the cycle the reset acts is received while the counter reads 0 after the reset, which clears it.
     - None needed.
     - ``test=result_count`` (groups ``enable clear`` and ``core reset``), ``test=result_count_cut``
   * - T9
     - none
     - In run 34's traced chains, chain 5 holds 462 ``core_clk`` flops and grows to 478, 3.5% over the shortest chain (462), within 10%. It starts on a lane product register and ends on ``u_regs/count_q[3][11]``, holds no synchroniser stage and needs no lockup latch, and an insertion between two ``u_regs`` flops keeps its end. Chain 7 and its lockup latch are not touched. Five scan-enable nets whose buffers stand within 75 um of the ``host_rdata`` and ``u_regs`` flops have 17 free loads under the fanout limit of 8.
     - None needed.
     - our scan shift check on the ECO's database, sign-off's crossings and electrical checks
   * - T10
     - none
     - Hold at the fast corner on sign-off's extraction of run 34. The free leaves near the counter arrive at 1.023 to 1.050 ns and the access flops at 1.026 to 1.027 ns, so the new paths see at most 0.03 ns of skew. Endpoints of the same kind hold with 0.14 to 0.17 ns (scan links into ``u_regs`` and ``host_rdata``), 0.25 ns (``count_q`` D) and 0.35 ns (``host_rdata`` D). The D pin of ``state_q[1]`` holds with 0.18 ns, and the splice puts a gate in front of it. ``record_sent`` runs about 1,080 um from the result registers, so it cannot fail hold. The counter's D pins and the ``u_regs`` registers behind ``register_write`` also end new paths, which the plan's list leaves out, and the margins above cover them.
     - None needed.
     - sign-off's hold at the slow and fast corners on the ECO's database
   * - T11
     - none
     - Setup at the slow corner on sign-off's extraction of run 34. The D pin of ``state_q[1]`` has 8.52 ns of slack on its AHB input path (from ``ahb_htrans[1]`` after 9.0 ns of input delay), so a decode of a few gates fits. The ``host_rdata`` D pins have at least 3.92 ns. The splice stands ahead of those flops, so the qualified crossing from ``host_rdata`` to ``ahb_hrdata`` keeps its path and its 9.5 ns bound. ``res_valid`` and ``res_beat`` leave with at least 3.37 ns, and the new gate loads their register outputs beside the output buffers.
     - None needed.
     - sign-off's setup and maximum delay checks, both modes
   * - T12
     - none
     - The free leaves near the counter arrive at 2.278 to 2.305 ns at the slow corner, inside run 34's range of 1.987 to 2.344 ns, so the insertion spread stays 0.357 ns against 0.5 ns. Joining a leaf adds one sink and no tree cell, and with the sinks counted after each join (row T1) no leaf passes the fanout limit of 8.
     - None needed.
     - our clock spread check, sign-off's clocks and electrical checks on the ECO's database
   * - T13
     - none
     - The ECO adds no port and moves no pin, so ports, pins, pin order and outline stay as they are. Run 34's database has no free site (135,354 filler cells), and sign-off's frozen check on a copy with three fillers removed found no change in placement, so the fillers that make room for the new cells do not count as removed cells.
     - None needed.
     - sign-off's frozen check of the ECO
   * - T14
     - none
     - The logic of the splice table, mapped by Yosys and ABC to the kit's slow library, came to 141 cells with the 16 flops. With 16 ties, buffers for the fanout of ``select`` and along ``record_sent``, and a few hold cells, we estimate about 190 cells against the limit of 250. An idle flop on a free ``core_clk`` leaf draws 3.8 to 4.4 uW in run 34's power report, so the 16 flops add about 0.07 mW to 38.20 mW, against 38.40 mW. Within 100 um of the counter, 68 runs of filler cells can take a padded flop.
     - None needed.
     - ECO run (cells added), sign-off's power check
   * - T15
     - medium
     - Found by the bench of release 1.2, not by reading the plan. A core reset falls while the fourth record of a line is on the result port, before its beat 3. In the cycle in which ``res_valid`` falls, the clock-gated beat registers load beat 3 (``res_beat`` 3, the next ``res_data``), because ``advance`` in the result port does not look at the reset. The interface note requires the last beat to be kept while ``res_valid`` is low. Release 1.1's RTL fails the same case in the same way.
     - ``advance`` is gated with the core reset in the patch, and the ECO puts one AND gate in front of the clock gate's enable.
     - bench ``test=result_count_cut`` (group ``cut record``), on the RTL and on the final netlist; sign-off's equivalence of the ECO
   * - G1
     - medium
     - The grade's plan said that a larger SRAM clock lead costs hold at the macro inputs. It gains hold instead, since the macro samples earlier: at fast, with a clock-to-output of 0.145 ns and an ``A_DIN`` hold of 0.405 ns, the input hold margin before repair is +0.03 ns at a lead of 0.9 ns (0.34 ns at fast), +0.26 ns at 1.5 ns and +0.45 ns at 2.0 ns. The mask read gains the same, and only the macro input setup binds, near 5.3 ns of lead.
     - The budgets are corrected. The window stays at 0.9 to 1.2 ns, because it gives the read positive slack at its lower end and a longer early branch to each macro is not needed for it.
     - sign-off's setup and hold on the SRAM inputs and the capture registers; our clock check of the window on the grade's database
   * - G2
     - medium
     - The lead is measured against the mean register arrival, but the read ends at the capture registers of its own macro. With a spread of up to 0.5 ns those can arrive early: at 0.34 ns before the mean the read, which keeps 0.335 ns at a 0.9 ns lead, fails.
     - The plan states that sign-off's setup on the capture registers judges the read, and the grade's release table gives the mask read's worst slack.
     - sign-off's setup at slow (path group mask SRAM reads)
   * - G3
     - medium
     - ``ahb_hresetn`` clears two hclk flops asynchronously, and their outputs reach the core's synchronisers. With the 9.0 ns input budget, the reset tree and the clear arc, the asserting edge arrives about 9.9 ns after the hclk edge, against the 8.0 ns bound on crossings.
     - None. Each of those flops drives one bit into a two-stage synchroniser, so the arrival time moves only the core cycle in which the reset is seen. The bound is for the held buses. OpenSTA does not time the clear arc, so no path exists in sign-off's timing, and its crossings check finds the synchroniser scheme on both bits.
     - sign-off's crossings and constrained checks; bench ``test=ahb_reset``, ``test=both_resets``
   * - G4
     - low
     - The read budget quoted the Liberty clock-to-output at the smallest clock slew and load (7.27 and 5.15 ns) and left out the capture setup. At 0.15 to 0.25 ns of clock slew and 15 fF it is 7.37 to 7.39 and 5.24 to 5.27 ns, so the accumulator read keeps 1.8 ns without a lead, not 2.3 ns.
     - The budgets use the figures at the design's slew and load and include the setup of ``sg13g2_sdfrbpq_1``.
     - sign-off's setup at slow
   * - G5
     - low
     - A wider channel moves ``A0`` and ``A2`` up: at 250 um the mask-to-accumulator gaps fall to 95.6 um, and the band between ``A0`` and ``M0`` that carries the AHB and test pins shrinks, so pins that must not move could end up beside a macro.
     - The channel stays at 150 um (a 200 um channel made global route worse, run 42), and the pins are placed from release 1.x's plan.
     - sign-off's frozen check (ports, pins, pin order, outline) and ``make compare-views-grade``
   * - G6
     - low
     - The minimum core reset was given only as 305 ns, which is 32 cycles at 105 MHz and 38 at 125 MHz.
     - The interface note gives 32 cycles, 256 ns at 125 MHz. The bench applies its resets in ``core_clk`` cycles.
     - bench ``test=core_reset`` and ``test=both_resets`` at 8.0 ns
   * - G7
     - medium
     - Found by the locked bench at 8.0 ns, not by reading the plan. ``test=result_count`` waits for an ``ahb_hclk`` edge 2.0 to 3.0 ns after a ``core_clk`` edge before each step of its clear sweep. At exactly 8.0 ns the two clocks keep two phases, 1.37 and 5.37 ns, so the wait never ends and the watchdog stops the run. At 7.98 and 8.02 ns the run passes on the same RTL.
     - None in the project, since the bench is locked. The run stays in and is listed as open. ``grade125/bench_periods.sh`` runs it at 7.98 and 8.02 ns and rejects a damaged RTL.
     - ``make grade-bench-periods``; sign-off's bench, coverage, mutants and gatesim of the grade stay open
   * - G8
     - medium
     - Found by the grade's first run. Global route stopped with GRT-0183 after the router took the wide rule off ``clknet_4_0_0_core_clk_regs``. The trunks that the tree builder joins across an accumulator macro carry nearly all overflow in the iteration reports, while the channel mouths use at most 51% of their horizontal tracks.
     - Trunks whose driver and a load lie on opposite sides of a macro take the default rule in global routing from the start.
     - runs 43 to 45, and global route at the first attempt in the release run
   * - U1
     - medium
     - The requirements put every clock net from the root to the last buffer level on Metal4 and Metal5. The plan, the rule script and its measurement took a net that drives tree cells and register or macro clock pins together as a leaf, so a net that fed a next level and a register would have run below Metal4 unmeasured. The 235 such nets of releases 1.1 and 1.2 drive, besides their registers, only the tree builder's dummy loads, whose outputs drive nothing, so they are leaves at the last buffer level. In the grade the tree builder hangs registers on two nets that feed a next level.
     - The rule script and the measurement take every net that drives a buffer, inverter or clock gate with a load of its own as a trunk, registers or not, with a via stack at each pin, and a net whose only tree cells are dummy loads as a leaf. Release 1.1 is rebuilt with its own classification, which gives the same trunks on its database.
     - ``checks/manufacturability`` on every database, and its damaged case, which moves a register's clock pin onto a trunk with a Metal2 wire
