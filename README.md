# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.

![Routed layout of run 34](runs/34_routed.png)

Run 34, routed and after the ECO: the mask macros in the corners, the accumulator macros
beside their two channels, the logic in the central band, and the pixel and result pins
at the bottom centre.

The RTL is frozen at commit dc780f0. The outline that 50% utilisation of the first
synthesis gives is a core of 2,721.6 x 1,360.8 um in a die of 2,797.2 x 1,398.6 um.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, ECO) and
`doc/interface.rst` (ports, registers, result record). `doc/integration.rst` gives the
hand-off views and what the chip must keep. `doc/design_review.rst` lists the faults
found in the plan and the test or run that covers each.

## Targets and measured results

Release 1.1 is signed off, with every target met. Run 34 is `make signoff` of commit
3b3128e in a clean clone beside the lock, with an empty `build/`: it rebuilt synthesis,
the flow, the three ECO rounds, sign-off, our own checks, the views and the integration
trial with no hand step, in 1 h 28 min, and exited with status 0
(`runs/34_release_1_1.rst`). Its verdict is `SIGNOFF PASS garwolin_vdi: 29 passed`, and
every own check passes: clock insertion spread and SRAM lead, clock trunks 0, padding 0,
reserved tracks 0, TopMetal2 0, scan shift, four-state reset, floorplan and scan, views
and trial. `signoff run --release` on its database, run in the checkout so that the lock
check applies, gave `SIGNOFF PASS garwolin_vdi: 30 passed` (run 35, in the same record).

Runs 25 to 33 led there: probes of the tree, placement and repair at global route
(`runs/25_tree_and_repair_probes.rst`), two clean runs stopped in global route by the
router (runs 26 and 28) and one by our own report (run 27), run 29, whose sign-off
failed on two clock root buffers at fanout 16 (`runs/29_make_signoff_fanout.rst`),
run 30, signed off with the ECO target missed (`runs/30_release_1_1.rst`), and the
ECO probe of run 33 with the clean run 32 that stopped in placement
(`runs/33_eco_fanout_probe.rst`).

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | worst slack +1.471 ns over both modes and all corners (+0.803 in run 23) | met | sign-off of run 34 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met | met | sign-off of run 34 |
| hold, slow and fast corners, both modes | uncertainty 50 ps | worst +0.026 ns (+0.082 in run 23) | met | sign-off of run 34 |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met | sign-off of run 34 |
| registers on port paths near the mean arrival | 0.5 ns (with macros) | 0.149 ns at slow (0.192 in run 23) | met | sign-off of run 34 |
| clock pin slew at typical | 150 ps | met | met | sign-off of run 34 |
| slew, load and fanout | Liberty limits | met (two clock root buffers at fanout 16 failed run 29; the ECO now copies them) | met | sign-off of run 34 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload`, sign-off of run 34 |
| result latency | at most 14 cycles | 12 | met | every bench run, sign-off of run 34 |
| size | about 31,000 placed cells; at most 36,845 for release 1.1 | 28,568 logic cells, 35,471 placed cells with tie, hold and ECO cells (36,845 in run 23) | met for 1.1; see the plan's sizing section | sign-off of run 34 |
| starting utilisation | 50% | 49.6% at synthesis, 53.8% routed | met; outline fixed at RTL freeze | run 03, run 34 |
| die area | 3,912,164 um2 | 3,912,163.9 um2 | met | sign-off of run 34 |
| static IR drop | 3% per rail | 0.21% (2.54 mV), fed over the 27 TopMetal1 pin stripes of each rail | met | sign-off of run 34 |
| DRC and LVS | clean | clean (kit decks, no waiver) | met | sign-off of run 34 |
| power at the workload's activity | at most 40.55 mW for release 1.1 | 38.20 mW, clock network 14.84 mW (40.55 and 16.99 in run 23) | met | sign-off of run 34 |
| `core_clk` insertion spread at slow, every register clock pin | at most 0.5 ns | 0.357 ns (1.987 to 2.344 ns; 1.635 ns in run 23); sign-off's `clock_skew_ns` 0.392 (1.781) | met | `checks/clocks`, run 34 |
| SRAM clock lead at slow | 0.9 to 1.2 ns before the register mean | 1.028 to 1.065 ns | met | `checks/clocks`, run 34 |
| ECO cells, three rounds together | at most 100 | 20 + 0 + 0 = 20 (708 in run 23, 203 in run 30) | met | ECO logs, run 34 |
| hold buffers in the final netlist | fewer than run 23's 1,262 | 292: 130 at the tree stage, 151 at global route, 11 in the ECO | met | final database of run 34 |
| clock trunks on Metal4 and Metal5 | 0 violations | 0 | met | `checks/manufacturability`, run 34 |
| one-site padding | 0 violations | 0 | met | `checks/manufacturability`, run 34 |
| reserved Metal4 and Metal5 tracks | 0 violations | 0 | met | `checks/manufacturability`, run 34 |
| nothing on TopMetal2, TM2.bR | 0 | 0 | met | `checks/topmetal2`, run 34 |
| scan shift, eight chains within 10% | every chain shifts | 4 x 463 and 4 x 462 flops, all shift | met | `checks/scan_shift`, run 34 |
| four-state reset, floorplan and scan targets | pass | pass | met | `checks/reset_xprop`, `checks/floorplan_check.py`, run 34 |
| hand-off views and integration trial | pass | pass, with shift-mode models | met | `make views`, `make integration`, run 34 |
| one `make signoff` from a clean checkout | SIGNOFF PASS, own checks pass | SIGNOFF PASS, every own check passes, exit 0, 1 h 28 min | met | run 34 |

The ECO target is met. Its rounds changed 20, 0 and 0 cells in run 34 (203 in run 30,
708 in run 23): 2 clock fanout copies, 3 macro pin buffers, 3 repair buffers and 11 hold
buffers, with 1 clock driver sized up. The flow repairs at global route and buffers the
SRAM pins at placement. The ECO counts fanout as sign-off does, without antenna
diodes, buffers only macro pins that break a limit, and applies its repair margins only
to the nets that a round changes, whose routes it estimates (`runs/33_eco_fanout_probe.rst`).

No target is open. Weaknesses that remain: global route is marginal here. The first
global route stopped with GRT-0183 on a trunk with the wide rule in a probe of run 25
and in run 28 (runs 29, 30 and 34 routed on the first attempt), and the route target then runs it again with that trunk at the default
rule; the channel mouths and the trunks' rule are the cause, and were not changed. Rounds
2 and 3 of the ECO extract and route again even when they change nothing (8 minutes each
in run 34).

Our own checks ran inside `make signoff`, each also on a damaged input that it must
reject. The Liberty views and the SPEF of each corner take sign-off's extraction of that
corner, written again in the database's names (*Garwolin-VDI integration notes*, section
Views). The records are in `runs/`, the sign-off figures of run 34 in `runs/signoff.csv`.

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

`make ci` runs `signoff` on the lock, the design, the testbench, coverage and mutants, the
flow through placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan target check
with its damaged-floorplan counterpart, `signoff run --early` on the placed database,
the padding and reserved-track measurements, the four-state reset check, the scan
shift simulation and the ECO's Liberty copy, each of our own checks also on a damaged
input that it must reject. CI calls it from `.ci/run`; it took 9 minutes (525 s, 9 passed)
in a clean clone of commit d855ed6 with an empty HOME.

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
| `make signoff` | rebuilds release 1.1 to GDS and its ECO rounds, runs its full sign-off with `--record`, our own checks, the views and the integration trial, and then the same for the RESULT_COUNT ECO of release 1.2 (`make signoff-eco`) |
| `make views`, `make integration` | the hand-off views of the final database and the integration trial on them |
| `make eco-design`, `make eco-synth` | release 1.2: the patched copy of the design under `build/result_count/design`, and its synthesis with the flow's settings |
| `make eco-result-count` | release 1.2: the RESULT_COUNT ECO on release 1.1's final database, each step timed (`build/result_count/steps.tsv`) |
| `make signoff-eco` | release 1.2: sign-off of `signoff/garwolin_vdi_eco1.toml` with `--record`, the worst paths before and after, our own checks, views, integration trial and the comparison with release 1.1's views |
| `make own-checks-eco`, `make views-eco`, `make integration-eco`, `make compare-views` | the release 1.2 steps of `make signoff-eco` one by one |
| `make picture-eco` | the register block's corner of the ECO's database, with the added cells highlighted |
| `make ci` | the landing checks |
