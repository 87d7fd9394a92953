# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.
Release 2.0 adds a 125 MHz speed grade of the same function in the same footprint
(`runs/grade125.png`); it is not signed off, for the reason given below.

![Routed layout of run 34](runs/34_routed.png)

Run 34, release 1.1, routed and after its ECO rounds: the mask macros in the corners,
the accumulator macros beside their two channels, the logic in the central band, and
the pixel and result pins at the bottom centre. Release 1.2 keeps every cell of it in
place, fill aside, and the wires of every net that its ECO did not change
(`runs/result_count.png`, from run 38, whose DEF run 39 gave byte for byte, shows the
added cells beside the register block).

The RTL of release 1.1 is frozen at commit dc780f0. Release 1.2 changes it only by the
patches in `eco/result_count/`, which `make` applies to a copy. The outline that 50%
utilisation of the first synthesis gives is a core of 2,721.6 x 1,360.8 um in a die of
2,797.2 x 1,398.6 um.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, ECO) and
`doc/interface.rst` (ports, registers, result record). `doc/integration.rst` gives the
hand-off views and what the chip must keep. `doc/design_review.rst` lists the faults
found in the plan and the test or run that covers each.

## Targets and measured results

### Clock trunk rule

The first manufacturability rule puts every clock net from the root to the last buffer
level on Metal4 and Metal5. Until commit fc2d97b the rule script
(`rules/clock_trunks.tcl`) and its measurement (`checks/manufacturability`) took a net
that drives tree cells and register or macro clock pins together as a leaf, so such a
net could have run below Metal4 unmeasured (design review row U1). Both now take every
net that drives a buffer, inverter or clock gate with a load of its own as a trunk,
registers or not, with a via stack at each pin. A net whose only tree cells are the tree
builder's dummy loads (`clkload` cells, whose outputs drive nothing) is a leaf, since
those cells form no tree level.

| database | trunk nets | nets that drive tree cells and register pins: a next level, dummy loads only | trunk violations | run, commit |
|---|---|---|---|---|
| release 1.1, the start of release 1.2's ECO | 469 | 0, 235 | 0 | 50, fc2d97b |
| release 1.2 | 469 | 0, 235 | 0 | 50, fc2d97b |
| release 2.0 | 434 | 2, 241 | 0 | 50, fc2d97b |

Releases 1.1 and 1.2 have no net that drives a next level and a register together, so
the rule was met there before the fix too, and their figure 0 now rests on a measurement
that would see such a net. In the grade the tree builder hangs registers on two upper
nets, `clknet_5_15_0_core_clk_regs` (one register beside four leaf buffers) and
`clknet_5_27_0_core_clk_regs` (four registers beside three). Their buffers lie within
100 um of the driver, so the tree stage leaves the registers on them. The earlier rule
took them as leaves; in run 50 they are trunks, routed on Metal4 and Metal5 with a via
stack at each register pin. The flow up to the tree builder is the same as in run
47, so run 47's database probably held them as leaves; it was not kept, so their wires
there are not known. The measurement must reject a damaged copy of each
database in which a register's clock pin is moved onto a trunk that feeds a next level
and that trunk gets a Metal2 wire, and it does. Release 1.1 is rebuilt with the classification that it was built with
(`VDI_TRUNKS_AS_RELEASE_1_1`, `flow/hooks/trunk_rule.tcl`), which gives the same 469
trunks on its database, and its DEF and netlist came out byte for byte as in runs 34, 39
and 47. Release 1.2's ECO gave the DEF and netlist of run 39 again (`6047bef8`,
`74b2b955`).

Run 49 first took every net with a tree cell as a trunk, dummy loads included. That
measurement read 5,075 violations on 235 nets of release 1.1, and a metal-only ECO of
release 1.2 (its frozen placement and clock tree allow no other change) brought them to
1,061 on 160 nets, whose pins under supply straps and reserved tracks no via stack can
reach. The grade, laid out with that rule, ended with 53 on one net. Each of those nets
drives dummy loads only, which is what led to the level test. The ECO's scripts
(`flow/eco/trunk_reroute.tcl`, `trunk_guides.tcl`, `trunk_clearance.py`) stay in the tree,
outside the build and CI, and run at commit 345d552 from `eco/result_count/run.sh`
(`runs/49_trunk_rule.rst`).

### Release 2.0: the 125 MHz grade

Release 2.0 is a speed grade of release 1.2 at 125 MHz (8.0 ns), a new implementation of
release 1.2's function from synthesis to GDS in the same outline, with the same pins,
pin order and rules (`grade125/`, `signoff/garwolin_vdi_125.toml`). **It is not signed
off.** Sign-off of the grade gives `SIGNOFF OPEN garwolin_vdi_125: 26 passed; open:
bench, coverage, mutants, gatesim`. Every open item is the same bench run: the locked
bench's `test=result_count` cannot finish at exactly 8.0 ns (design review row G7, listed
in `tb/pending`). Its clear sweep waits for an `ahb_hclk` edge 2.0 to 3.0 ns after a
`core_clk` edge, and with a 20 ns and an 8.0 ns clock the edges keep two phases, 1.37
and 5.37 ns, so the run ends on its watchdog. On the same RTL it passes at 7.98 and
8.02 ns (`make grade-bench-periods`), and the other eleven runs pass on the RTL and on
both netlists. Coverage and mutants need every run to pass, so the grade has none of its
own. Its RTL is release 1.2's patched copy without a change, which had 100% of lines and
branches and caught 27 of 30 and 20 of 20 mutants in run 39. The bench is locked, so
mending the sweep lies outside the project. Every other check passes, layout and timing
included, and so does every own check.

Run 50 built the grade again at commit fc2d97b with the level test of the trunk rule
(section Clock trunk rule), in the checkout's `build/`, and signed it off with the same
verdict. The table gives run 50's figures, with run 47's in brackets where they differ.
The flow up to the tree builder is unchanged; after it, two nets that feed a next level
and registers are trunks, so the tree stage's pin columns, routing and the ECO rounds moved
a little.

Run 47 is `make signoff` of commit b3bf015 in a clean clone beside the lock, with an
empty `build/` (2 h 16 min, 8,140 s). It rebuilt release 1.1 (`SIGNOFF PASS garwolin_vdi: 29
passed`, final DEF and netlist byte for byte those of runs 34 and 39), the ECO of release
1.2 (`SIGNOFF PASS garwolin_vdi_eco1: 30 passed`, DEF and netlist byte for byte those of run 39) and the grade, and exited with status
2, since the grade's verdict is OPEN and `make signoff` counts only SIGNOFF PASS. Run
48 is `signoff run signoff/garwolin_vdi_125.toml --release` in the checkout on
run 47's database: `SIGNOFF FAIL garwolin_vdi_125: 27 passed; failed: bench, coverage, mutants, gatesim`, since pending rows do not count at a release. Lock, record and goals passed.

| target | required | release 2.0 (run 50; run 47) | release 1.2 (runs 39 and 50) | state |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 125 MHz (8.0 ns), uncertainty 0.3 ns | worst +0.371 ns (func), +0.433 ns (shift) (+0.210, +0.745) | 105 MHz: +1.459 ns | met |
| hold, slow and fast corners, both modes | uncertainty 50 ps | worst +0.033 ns at fast (+0.045) | +0.025 ns | met |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met | met |
| crossings and `core_rst_n` | bounded at 8.0 ns | met | 9.5 ns, met | met |
| registers on port paths near the mean arrival | 0.5 ns | 0.170 ns at slow (0.179) | 0.148 ns | met |
| slew, load and fanout | Liberty limits | met | met | met |
| throughput | one pattern per 2,048 cycles (about 61,000 patterns/s) | 2,048 | 2,048 | met |
| result latency | at most 14 cycles | 12 (96 ns) | 12 | met |
| bench at the grade's period | every locked run passes | 15 of 16 runs on RTL, 22 of 24 on the netlists; `test=result_count` stops on the sweep's wait | all pass | **open** (G7) |
| coverage, mutants | 90%; sign-off's bars | not measured on the grade; its unchanged RTL had 100%, 27 of 30, 20 of 20 in run 39 | 100%, 27/30, 20/20 | **open** (G7) |
| equivalence with the grade's RTL | proved | proved against the grade's synthesis, and against the RTL | proved | met |
| frozen ports, pins, pin order, outline against release 1.2 | unchanged | unchanged | - | met |
| power at the workload's activity | at most 47.0 mW | 42.26 mW, clock network 16.41 mW (38.8%) (42.23, 16.38) | 38.31 mW, clock 14.87 mW (38.8%) | met |
| placed cells | about 31,000 | 35,460 (35,431) | 35,635 | as release 1.2 |
| utilisation, routed | 50% at RTL freeze | 53.8% | 53.9% | met |
| die area | 3,912,164 um2 | 3,912,163.9 um2 | the same | met |
| static IR drop | 3% per rail | 0.22% (2.67 mV) | 0.21% | met |
| DRC and LVS | clean | clean | clean | met |
| global route at the first attempt | no retry | 6 congestion iterations (GRT-0102), no wide rule taken off, 0 overflow (run 47's record: 7) | 26 iterations | met |
| placed timing before detailed route | within about -0.4 ns | +0.100 ns at slow after the tree (placement estimate); -0.285 ns at global route before repair, +0.096 ns after (-0.239, +0.097) | - | met |
| `core_clk` insertion spread at slow | at most 0.5 ns | 0.376 ns (0.377) | 0.357 ns | met |
| SRAM clock lead at slow | 0.9 to 1.2 ns | 0.967 to 1.115 ns (0.992 to 1.118) | 1.029 to 1.066 ns | met |
| clock trunks, padding, reserved tracks, TopMetal2, TM2.bR | 0 | 0; 434 trunks, two of them with registers (the level test) | 0; 469 trunks | met |
| scan shift, eight chains within 10% | every chain shifts | 4 x 465 and 4 x 464 flops, all shift, 3,716 scan flops in chains | 478 max | met |
| four-state reset, floorplan and scan targets | pass | pass | pass | met |
| views, integration trial at 125 MHz | pass | pass; pixel setup +0.964 ns, result setup +1.662 ns at slow, hold +0.152 and +0.147 ns at fast (+0.854, +1.591, +0.193, +0.142) | pass | met |
| LEF pins and size, pin order, outline | equal to release 1.2's | equal | - | met |
| ECO rounds | skip a round with nothing to fix | round 1 changed 11 cells (7 buffers, 1 hold buffer, 3 resized) and 56 nets, round 2 added 1 hold buffer, round 3 changed nothing and ended after its repair step (run 47: 10 cells and 52 nets, then two idle rounds) | 3 full rounds | met |

Worst paths of the grade in run 50 (sign-off's reports, `eco/result_count/worst_paths.py`):

| mode | check | run | slack (ns) | corner | start | end |
|---|---|---|---|---|---|---|
| func | setup | release 1.2 | +1.459 | slow_1p08V_125C | `pix_sop` | `u_mask_store/u_mask2/enable_q$_DFF_P_` |
| func | setup | release 2.0 | +0.371 | slow_1p08V_125C | `pix_sop` | `u_mask_store/u_mask3/enable_q$_DFF_P_` |
| func | hold | release 1.2 | +0.025 | fast_1p32V_m40C | `u_accumulator/gen_capture[1].capture_q[39]$_DFF_P_` | `u_accumulator/u_acc1/address_q[5]$_DFF_P_` |
| func | hold | release 2.0 | +0.033 | fast_1p32V_m40C | `u_accumulator/prefetch_q[156]$_SDFF_PN0_` | `u_accumulator/gen_capture[2].capture_q[27]$_DFF_P_` |
| shift | setup | release 1.2 | +2.107 | slow_1p08V_125C | `core_rst_n` | `u_mask_store/gen_weight[1].weight_q[13]$_DFF_P_` |
| shift | setup | release 2.0 | +0.433 | slow_1p08V_125C | `core_rst_n` | `u_regs/count_q[3][2]$_SDFFCE_PN0P_` |
| shift | hold | release 1.2 | +0.025 | fast_1p32V_m40C | `u_accumulator/gen_capture[1].capture_q[39]$_DFF_P_` | `u_accumulator/u_acc1/address_q[5]$_DFF_P_` |
| shift | hold | release 2.0 | +0.033 | fast_1p32V_m40C | `u_accumulator/prefetch_q[156]$_SDFF_PN0_` | `u_accumulator/gen_capture[2].capture_q[27]$_DFF_P_` |

Failing path groups at 8.0 ns (`grade125/path_groups.tcl` on each database's sign-off
extraction, setup at slow):

| path group | release 1.2 at 8.0 ns: endpoints, failing, worst | release 2.0 (run 50): endpoints, failing, worst | worst path of release 2.0 |
|---|---|---|---|
| pixel input | 185, 1, -0.064 ns | 185, 0, +0.371 ns | `pix_sop` to `u_mask_store/u_mask3/enable_q$_DFF_P_/D` |
| result output | 75, 0, +1.675 ns | 75, 0, +1.645 ns | `u_result_out/res_valid$_SDFF_PN0_/Q` to `res_valid` |
| reset bound | 40, 0, +5.034 ns | 40, 0, +5.176 ns | `core_rst_n` to `u_reset_sync/u_sync/stage1_q$_DFF_P_/D` |
| AHB ports | 83, 0, +8.354 ns | 83, 0, +8.706 ns | `ahb_hsel` to `u_ahb_slave/host_address[9]$_DFFE_PP_/D` |
| scan ports | 10, 0, +4.821 ns | 10, 0, +5.014 ns | `u_mask_store/u_mask2/data_q[23]$_DFF_P_/Q` to `scan_out[7]` |
| crossings | 85, 0, +4.590 ns | 85, 0, +3.807 ns | `u_reset_sync/u_sync/sync_out$_DFF_P_/Q` to `u_cdc/u_core_reset_sync/stage1_q$_DFF_P_/D` |
| mask SRAM reads | 256, 0, +0.485 ns | 256, 0, +0.509 ns | `u_mask_store/u_mask1/u_macro/A_DOUT[45]` to `u_mask_store/capture_q[1][45]$_DFF_P_/D` |
| SRAM inputs | 856, 0, +4.245 ns | 856, 0, +4.518 ns | `u_mask_store/u_mask3/enable_q$_DFF_P_/Q` to `u_mask_store/u_mask3/u_macro/A_MEN` |
| accumulator | 2317, 0, +1.039 ns | 2232, 0, +1.205 ns | `gen_sum[5].u_sum/total[0]$_DFF_P_/Q` to `u_accumulator/sat_event$_SDFF_PN0_/D` |
| running sum | 436, 0, +2.491 ns | 447, 0, +2.202 ns | `u_moments/moment_x[1]$_DFF_P_/Q` to `gen_sum[5].u_sum/total[35]$_DFF_P_/D` |
| other | 4232, 0, +0.381 ns | 4306, 0, +0.950 ns | `u_pixel_in/pixel_e4[24]$_DFF_P_/Q` to `u_moments/lever_e5[15]$_DFF_P_/D` |

Placed cells by kind (`grade125/cells_by_kind.py`):

| kind | release 1.2 (runs 39, 47 and 50) | release 2.0 (run 50) |
|---|---|---|
| scan flops | 3,716 | 3,716 |
| hold and delay cells | 292 | 214 |
| other flops and latches (the lockup latch) | 1 | 1 |
| clock gates | 60 | 60 |
| clock tree buffers and inverters | 1,154 | 1,114 |
| tie cells | 1,480 | 1,466 |
| antenna diodes | 391 | 357 |
| other buffers and inverters (repair, pin and zone buffers) | 7,015 | 7,073 |
| logic | 21,526 | 21,459 |
| standard cells, fill and taps aside | 35,635 | 35,460 |

### Release 1.2

Release 1.2 is signed off, with every target met. Run 39 is `make signoff` of commit
ce30dfb in a clean clone beside the lock, with an empty `build/`. It rebuilt release 1.1
and signed it off (`SIGNOFF PASS garwolin_vdi: 29 passed`), with its final DEF and
netlist byte for byte those of run 34. It then ran the RESULT_COUNT ECO on that database
in 417 s and signed it off (`SIGNOFF PASS garwolin_vdi_eco1: 30 passed`). Every own
check passed on both databases, and the views, the integration trial and the comparison
with release 1.1's views passed. The run took 2 h 5 min and exited with status 0
(`runs/39_release_1_2.rst`). `signoff run --release` of the ECO's configuration on its
database, run in the checkout so that the lock check applies, gave
`SIGNOFF PASS garwolin_vdi_eco1: 31 passed` (run 40, in the same record), with lock,
goals and record applied and nothing pending.

Runs 36 to 38 were probes of the ECO on run 34's database
(`runs/36_result_count_eco_probes.rst`). The figures below are those of release 1.2's
database in run 39, with release 1.1's in brackets where they differ.

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | worst slack +1.459 ns over both modes and all corners (+1.471) | met | sign-off of run 39 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met | met | sign-off of run 39 |
| hold, slow and fast corners, both modes | uncertainty 50 ps | worst +0.025 ns (+0.026) | met | sign-off of run 39 |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met | sign-off of run 39 |
| registers on port paths near the mean arrival | 0.5 ns (with macros) | 0.148 ns at slow (0.149) | met | sign-off of run 39 |
| clock pin slew at typical | 150 ps | met | met | sign-off of run 39 |
| slew, load and fanout | Liberty limits | met | met | sign-off of run 39 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload` of the patched copy, sign-off of run 39 |
| result latency | at most 14 cycles | 12 | met | every bench run, sign-off of run 39 |
| RESULT_COUNT | as in the interface note, saturating at 0xFFFF | all 12 bench runs of the patched copy pass on RTL and both netlists, `test=result_count` and `test=result_count_cut` among them; coverage 100% of lines and branches; mutants 27 of 30 and 20 of 20 in control logic; the unit test counts to 0xFFFF and rejects a counter that wraps | met | sign-off of run 39 (bench, gatesim, coverage, mutants), `eco/result_count/unit_test_selftest.sh` in CI |
| equivalence with the patched RTL | proved | the ECO'd netlist against the resynthesised patched copy, and against its RTL | met | sign-off of run 39 (equiv, rtl) |
| ECO: cells removed, moved | 0 | 0 removed, 0 moved, 0 resized | met | sign-off of run 39 (frozen, goals) |
| ECO: cells added | at most 250 | 164 | met | sign-off of run 39 (frozen, goals) |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged, the 16 new flops excepted | unchanged | met | sign-off of run 39 (frozen) |
| ECO: turnaround, release 1.1's database to GDS | under 45 min at 8 threads | 417 s (7 min) | met | `build/result_count/steps.tsv`, run 39 |
| size | about 31,000 placed cells | 28,629 logic cells (28,568), 35,635 placed cells (35,471) | met; see the plan's sizing section | sign-off of run 39 |
| starting utilisation | 50% | 49.6% at synthesis, 53.9% routed (53.8%) | met; outline fixed at RTL freeze | run 03, run 39 |
| die area | 3,912,164 um2 | 3,912,163.9 um2 | met | sign-off of run 39 |
| static IR drop | 3% per rail | 0.21% (2.54 mV), fed over the 27 TopMetal1 pin stripes of each rail | met | sign-off of run 39 |
| DRC and LVS | clean | clean (kit decks, no waiver) | met | sign-off of run 39 |
| power at the workload's activity | at most 38.40 mW for release 1.2 | 38.31 mW, clock network 14.87 mW (38.20 and 14.84) | met | sign-off of run 39 |
| `core_clk` insertion spread at slow, every register clock pin | at most 0.5 ns | 0.357 ns (1.987 to 2.345 ns); sign-off's `clock_skew_ns` 0.392 | met | `checks/clocks`, run 39 |
| SRAM clock lead at slow | 0.9 to 1.2 ns before the register mean | 1.029 to 1.066 ns | met | `checks/clocks`, run 39 |
| clock trunks, one-site padding, reserved Metal4 and Metal5 tracks | 0 violations | 0 (clock trunks measured again with the level test in run 50: 469 trunks, 0 violations) | met | `checks/manufacturability`, runs 39 and 50 |
| nothing on TopMetal2, TM2.bR | 0 | 0 | met | `checks/topmetal2`, run 39 |
| scan shift, eight chains within 10% | every chain shifts | 4 x 463, 3 x 462 and chain 6 with 478 flops (3.5% over the shortest), all shift; each of the 3,716 scan flops is in a chain | met | `checks/scan_shift`, run 39 |
| four-state reset, floorplan and scan targets | pass | pass | met | `checks/reset_xprop`, `checks/floorplan_check.py`, run 39 |
| hand-off views and integration trial | pass, with no change to the chip's pins | pass | met | `make views-eco`, `make integration-eco`, run 39 |
| LEF pins and size, `pin_order`, outline | equal to release 1.1's | equal | met | `make compare-views`, run 39 |
| port timing in the Liberty models | within 1% of release 1.1's, or explained | 761 of about 25,600 figures moved by more than 1%; the AHB input setup and the result port's clock-to-output moved most, explained in *Garwolin-VDI integration notes*, section Release 1.2 | met by the notes | `make compare-views`, run 39 |
| one `make signoff` from a clean checkout | SIGNOFF PASS for both configurations, own checks pass | both pass, every own check passes, exit 0, 2 h 5 min | met | run 39 |

No target is open. Weaknesses that remain:

- Global route of release 1.1 is marginal. It stopped with GRT-0183 on a trunk with the
  wide rule in a probe of run 25 and in run 28, and the route target then runs it again
  with that trunk at the default rule (runs 29, 30, 34 and 39 routed on the first
  attempt).
- Rounds 2 and 3 of release 1.1's ECO extract and route again even when they change
  nothing (about 7 minutes each in run 39).
- In release 1.2 one new mutant survives the bench: `record_sent` at beat 1 instead of
  beat 3 (mutant 13 of run 39), which moves the count two cycles earlier. Telling them
  apart from the pins needs the core cycle in which a register read is taken and the
  cycle in which BUSY clears, which the interface note does not fix.
- The ECO session repairs the nets that it changed on estimated parasitics, with wire
  load models where a net is new, so its hold repair judged the new scan links without
  their wires. Sign-off's hold slack after the ECO is +0.025 ns, as before it.

Our own checks ran inside `make signoff`, each also on a damaged input that it must
reject. The Liberty views and the SPEF of each corner take sign-off's extraction of that
corner, written again in the database's names (*Garwolin-VDI integration notes*, section
Views). The records are in `runs/`, and the sign-off figures of run 39, both
configurations, in `runs/signoff.csv`.

## The ECO of release 1.2

The ECO adds 164 cells to release 1.1's 35,471 and changes the wires of 332 nets
(sign-off's `nets_rerouted`). No cell of release 1.1 is removed, moved or resized.

| cells added | count |
|---|---|
| `sg13g2_sdfrbpq_1`, the 16 bits of `result_count_q`, on 7 existing ungated `core_clk` leaves | 16 |
| `sg13g2_tiehi`, one for each new flop's reset pin | 16 |
| delta logic: counter, answer and write splices, slave decode, `record_sent` and the result port's gate | 120 |
| repair buffers (9 for fanout, 3 on long wires) | 12 |
| hold buffers | 0 |
| together | 164 |

| figure | release 1.1 (run 39) | release 1.2 (run 39) |
|---|---|---|
| power at the workload's activity | 38.20 mW | 38.31 mW (+0.29%) |
| clock network power | 14.84 mW | 14.87 mW |
| worst setup, func | +1.472 ns at slow, `pix_sop` to `u_mask_store/u_mask2/enable_q` | +1.459 ns at slow, the same path |
| worst hold, func | +0.025 ns at fast, `u_accumulator/gen_capture[1].capture_q[39]` to `u_accumulator/u_acc1/address_q[5]` | the same |
| worst setup, shift | +1.860 ns at slow, `core_rst_n` to `u_mask_store/gen_weight[2].weight_q[11]` | +2.107 ns at slow, `core_rst_n` to `u_mask_store/gen_weight[1].weight_q[13]` |
| worst hold, shift | +0.025 ns at fast, as in func | the same |

The worst paths are read from sign-off's timing reports of both configurations by
`eco/result_count/worst_paths.py` (`build/result_count/worst_paths.md`). Power is
sign-off's at the workload run's activity, without cell delays.

The patched copy's bench found a fault of release 1.1 (design review row T15): a core
reset that cuts a record short let `res_beat`, `res_pos` and `res_data` take the next
beat while `res_valid` fell. Release 1.2 keeps the last beat, with one AND gate in
front of the result port's clock gate.

## Release 2.0

Release 2.0 is the 125 MHz grade of release 1.2, from commit b3bf015 (run 47), built
again at fc2d97b with the level test of the trunk rule (run 50). Its files
are in `grade125/`: `copy.sh` makes the design from release 1.2's patched copy with
`core_clk` at 8.0 ns, `constraints.sh` writes its SDC from release 1.x's, `config.mk`
holds the flow settings that differ, and `signoff/garwolin_vdi_125.toml` its sign-off with
a `[frozen]` table on release 1.2's final database (ports, pins, pin order, outline). The
RTL is release 1.2's without a change: timing of release 1.2's own database at 8.0 ns
failed on one endpoint by 0.064 ns, a sizing fault that repair at the new period removes
(run 41). `make grade-eco` builds it at 7 threads, and `make signoff` builds it beside
release 1.1 and signs off all three configurations. What changed against release 1.x, and
why, is in the plan (section Speed grade 125 MHz):

- Trunks whose driver and a load lie on opposite sides of a macro take the default rule in
  global routing. Global route passed at the first attempt in runs 44 to 47 with 7 or 8
  congestion iterations (release 1.1: 26, and GRT-0183 in runs 25 and 28). The cause
  was not overflow at the channel mouths, which used at most half of their tracks
  (`grade125/mouth_usage.py`), so the floorplan stays as in release 1.x.
- Tree buffers whose wires go round a macro move to the side where those wires are
  shortest (14 buffers). The spread fell from 0.599 ns (run 45) to 0.377 ns.
- The ECO rounds judge SRAM outputs 2% below their load limit, and a round that changes
  nothing ends after its repair step.

Records: `runs/41_grade125_first_runs.rst` (runs 41 to 44),
`runs/45_grade125_full_run.rst` (runs 45 and 46), `runs/47_release_2_0.rst` (runs 47
and 48) and `runs/49_trunk_rule.rst` (runs 49 and 50). Design review rows G1 to G8 are in `doc/design_review.rst`.

Weaknesses and open items of release 2.0:

- The locked bench's `test=result_count` cannot run at exactly 8.0 ns (row G7). Bench,
  gatesim, coverage and mutants of the grade stay open in `tb/pending`, and the grade is
  not signed off. `make signoff` therefore exits with status 2, and `--release` fails.
  A bench whose sweep steps its own phase, or a period a little off 8.0 ns, would pass on
  the same RTL; both are outside the project while the bench is locked.
- The SRAM lead window stays at 0.9 to 1.2 ns. A longer lead would add read slack and
  hold margin at the macro inputs (row G1); the mask read keeps +0.505 ns at slow.

## Release 1.2

Release 1.2 is commit ce30dfb (tag `v1.2`), release 1.1 with the RESULT_COUNT register
at `0x20` added by a functional ECO on its routed database. Release 1.1 (below) stays
buildable from its commit, and `make signoff` of 1.2 rebuilds it first.

- It rests on run 39: `make signoff` of ce30dfb from a clean clone, 2 h 5 min, exit
  status 0, with `SIGNOFF PASS garwolin_vdi: 29 passed` for release 1.1 and
  `SIGNOFF PASS garwolin_vdi_eco1: 30 passed` for the ECO, and every own check passing
  on both databases.
- `signoff run --release` of `signoff/garwolin_vdi_eco1.toml` on run 39's database, run
  in the checkout: `SIGNOFF PASS garwolin_vdi_eco1: 31 passed` (run 40).
- The RTL, model, bench and case changes are patches in `eco/result_count/` that
  `make eco-design` applies to a copy. Release 1.1's files under `rtl/`, `flow/`, `tb/`,
  `model/` and `tests/cases/` and its sign-off configuration are unchanged.
- The ECO session (`eco/result_count/eco.tcl`) adds the mapped delta logic and 16 named
  scan flops beside release 1.1's netlist, splices it at the `host_rdata` and slave
  state D pins, at the register block's readers of `access_write` and at the result
  port's clock gate, hangs the flops on ungated leaves with room, puts them into chain
  6, and repairs only the nets that it changed. Its sign-off configuration holds the
  same locked limits and a `[frozen]` table on release 1.1's final database.
- The hand-off views are written from the ECO's database (`make views-eco`). The chip
  keeps its pins, outline, rules and SDC and replaces the views (*Garwolin-VDI
  integration notes*, section Release 1.2).
- A core reset that cuts a record short no longer moves `res_beat`, `res_pos` and
  `res_data` while `res_valid` falls, as release 1.1 did against the interface note.
- Run 50 rebuilt it at commit fc2d97b with the same DEF and netlist as run 39 and
  `SIGNOFF PASS garwolin_vdi_eco1: 30 passed`. Its views now carry the rule script with
  the level test (section Clock trunk rule); the layout is unchanged.

## Release 1.1

Release 1.1 is commit 3b3128e (tag `v1.1`), the design of run 34, with the RTL still
frozen at dc780f0. Commit 963a897 (run 30), whose ECO missed its cell target, keeps the
tag `v1.1-rc1`; its flow results up to the routed database are those of run 34 byte for
byte. Release 1.0 (below) stays buildable from its commit.

- It rests on run 34: `make signoff` of 3b3128e from a clean clone, 1 h 28 min,
  `SIGNOFF PASS garwolin_vdi: 29 passed`, every own check passing, exit status 0.
- `signoff run --release` on the final database of run 34, run in the checkout:
  `SIGNOFF PASS garwolin_vdi: 30 passed` (run 35).
- The `core_clk` tree spreads by 0.357 ns at slow over every register clock pin (1.635 ns
  in 1.0), with a mean insertion of 2.158 ns (2.277 ns) from 1,403 buffers and
  inverters (1,623). Blockages behind the accumulator macros keep their datapath and
  capture gates in front of the pins, the tree places a buffer every 150 um instead of
  100 um, clock wires are estimated at the trunk layers' resistance, registers across a
  macro from their leaf move to it, and the SRAM lines use `sg13g2_buf_16` every 800 um
  with delay stages where a line leads by too much.
- Sign-off's clock power is 14.84 mW of 38.20 mW (16.99 of 40.55 mW in 1.0), its
  `clock_skew_ns` 0.392 (1.781), placed cells 35,471 (36,845) and hold buffers in the
  final netlist 292 (1,262).
- The flow repairs slew, load and hold at global route, and buffers remote SRAM input
  pins and the AHB write-data nets at placement. The ECO changed 20 cells (708): it
  counts fanout without antenna diodes, as sign-off does.
- The hand-off views add shift-mode Liberty models, and the integration notes' tables
  are generated from run 34.

## Release 1.0

Release 1.0 is commit 66f23a0, the design of run 23; the documents that describe it
followed in later commits without a change to the design, the flow or the checks.

- It rests on run 23: `make signoff` of 66f23a0 from a clean clone, 2 h 8 min,
  `SIGNOFF PASS` (28 checks), clock trunks 0, padding 0, reserved tracks 0, every own
  check passing, exit status 0.
- `signoff run --release` on the final database of run 23, after its plain run had
  recorded its figures: `SIGNOFF PASS`, 29 checks (`runs/24_release.rst`).
- Hand-off views, written by `make views` into `build/views/` from the final database and
  not committed: `garwolin_vdi.gds`, `garwolin_vdi.lef`, Liberty at slow, typical and
  fast (`lib/`, functional mode; release 1.1 adds the shift-mode models
  `garwolin_vdi_shift_*.lib`), the netlist with and without supplies (`garwolin_vdi.v`,
  `garwolin_vdi_power.v`), SPEF per corner (`spef/`), the SDC of both modes (`sdc/`),
  `pin_order`, `scan_chains.tsv` and the rule scripts (`rules/`). `make integration`
  runs the integration trial on them. What each holds and what the chip must keep is in
  *Garwolin-VDI integration notes*.

## Test command

```
make ci
```

`make ci` runs `signoff` on the lock, the design, the testbench, coverage and mutants of
release 1.1 and of release 1.2's patched copy, the RESULT_COUNT unit test with its
wrapping counter, the flow through placement (which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan target check with its damaged-floorplan counterpart,
`signoff run --early` on the placed database, the padding and reserved-track
measurements, the four-state reset check, the scan shift simulation and the ECO's
Liberty copy, each of our own checks also on a damaged input that it must reject. For the
125 MHz grade it makes the grade's design, runs `signoff` on its lock and design, the
locked bench's `test=result_count` at 7.98 and 8.02 ns with its damaged copy
(`make grade-bench-periods`), the grade's synthesis and `signoff run --early` on its
synthesized netlist. CI leaves to `make signoff` the grade's bench, coverage and mutants
(which the open bench run stops), its layout and everything after synthesis. CI calls it
from `.ci/run`; it took 15 minutes (871 s, 17 passed) in a clean clone of commit fc2d97b
with an empty HOME, beside the grade's sign-off, and 22 minutes (1,293 s) on 1996cf8,
which has the same steps.

## Tools

The project needs these installed tools:

- `signoff` (the sign-off command of this machine), which judges every result. Only
  `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
  Icarus Verilog, KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT`, with its SRAM macros
  `RM_IHPSG13_1P_1024x64_c2_bm_bist` and `RM_IHPSG13_1P_256x64_c2_bm_bist`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model (Python) |
| `tests/cases/` | generated test vectors with their generator, and inputs of our own checks |
| `eco/result_count/` | release 1.2: the RTL, model, bench and case patches, the ECO's added logic and its session |
| `grade125/` | release 2.0, the 125 MHz grade: design copy, SDC generator and SDC, flow settings, path-group, mouth and cell measurements, bench at drifting periods |
| `flow/` | ORFS configuration, SDC by mode, hooks |
| `rules/` | the chip's manufacturability rules, applied at build time |
| `checks/` | our own checks: floorplan and scan targets, four-state reset, scan shift, rule measurements |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs, run records and layout pictures |
| `doc/` | plan, interface, design review, pin order |

## Make targets

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make route`, `make gds` | flow stages, each saving its database under `build/flow` |
| `make eco` | the three ECO rounds on the routed database (variants `eco1`, `eco2`, `eco`) |
| `make signoff` | rebuilds release 1.1 to GDS with its ECO rounds and the RESULT_COUNT ECO of release 1.2, and beside them the 125 MHz grade; then signs off all three with `--record`, with our own checks, views and trials, and exits 0 only on SIGNOFF PASS for each |
| `make views`, `make integration` | the hand-off views of the final database and the integration trial on them |
| `make eco-design`, `make eco-synth` | release 1.2: the patched copy of the design under `build/result_count/design`, and its synthesis with the flow's settings |
| `make eco-result-count` | release 1.2: the RESULT_COUNT ECO on release 1.1's final database, each step timed (`build/result_count/steps.tsv`) |
| `make signoff-eco` | release 1.2: sign-off of `signoff/garwolin_vdi_eco1.toml` with `--record`, the worst paths before and after, our own checks, views, integration trial and the comparison with release 1.1's views |
| `make own-checks-eco`, `make views-eco`, `make integration-eco`, `make compare-views` | the release 1.2 steps of `make signoff-eco` one by one |
| `make picture-eco` | the register block's corner of the ECO's database, with the added cells highlighted |
| `make grade-eco` | release 2.0: the 125 MHz grade from synthesis to GDS and its ECO rounds, at 7 threads (variants `grade125` to `grade125_eco`) |
| `make signoff-grade-checks` | release 2.0: sign-off of `signoff/garwolin_vdi_125.toml`, own checks, views, trial at 8.0 ns, the bench at 7.98 and 8.02 ns, the comparison with release 1.2's views, path groups, worst paths and cells by kind |
| `make picture-grade` | the grade's routed layout (`runs/grade125.png`) |
| `make ci` | the landing checks |
