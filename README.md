# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.

![Routed layout of run 22](runs/22_routed.png)

Run 22, routed and after the ECO: the mask macros in the corners, the accumulator macros
beside their two channels, the logic in the central band, and the pixel and result pins
at the bottom centre.

The RTL is frozen at commit dc780f0. The outline that 50% utilisation of the first
synthesis gives is a core of 2,721.6 x 1,360.8 um in a die of 2,797.2 x 1,398.6 um.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, ECO) and
`doc/interface.rst` (ports, registers, result record). `doc/integration.rst` gives the
hand-off views and what the chip must keep. `doc/design_review.rst` lists the faults
found in the plan and the test or run that covers each.

## Targets and measured results

The block is signed off. Run 23 is `make signoff` of commit 66f23a0 in a clean clone with
an empty `build/`: it rebuilt synthesis, the flow, the three ECO rounds, sign-off, our own
checks, the views and the integration trial with no hand step, in 2 h 8 min, and exited
with status 0 (`runs/23_make_signoff_clean_pass.rst`). Its verdict is `SIGNOFF PASS`
(28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable, lock
because the clone lay outside the project folder, while CI compares the lock), and every
own check passes: clock trunks 0, padding 0, reserved tracks 0, TopMetal2 0, SRAM clock
lead, scan shift, four-state reset, floorplan and scan, views and trial.

Run 22 is the same commit's ECO and sign-off on the flow results of the probe of run 20;
its final DEF and netlist are byte for byte those of run 23, and the table below gives
its figures, which run 23 repeats (`runs/22_signoff_pass_trunks_closed.rst`).

Earlier runs: run 19, a clean `make signoff` of commit 20301c1, passed sign-off in 2 h
12 min with the same figures as run 18 but left 842 trunk shapes below Metal4
(`runs/19_make_signoff_pass.rst`). Run 20 found the cause and routes the trunks first,
alone on Metal4 and Metal5 (`runs/20_trunks_first.rst`); run 21 showed that this pass
must run in an OpenROAD session of its own (`runs/21_trunks_in_grt_session.rst`).

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | worst slack +0.803 ns over both modes and all corners | met | sign-off of run 22 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met | met | sign-off of run 22 |
| hold, slow and fast corners, both modes | uncertainty 50 ps | worst +0.082 ns | met | sign-off of run 22 |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met | sign-off of run 22 |
| registers on port paths near the mean arrival | 0.5 ns (with macros) | 0.192 ns at slow (0.569 ns in the probe of run 20) | met | sign-off of run 22 |
| clock pin slew at typical | 150 ps | met | met | sign-off of run 22 |
| slew, load and fanout | Liberty limits | met (one fanout buffer over in the probe of run 20) | met | sign-off of run 22 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload`, sign-off of run 22 |
| result latency | at most 14 cycles | 12 | met | every bench run, sign-off of run 22 |
| size | about 31,000 placed cells | 28,568 logic cells, 36,845 placed cells with tie, hold and ECO cells | see the plan's sizing section | sign-off of run 22 |
| starting utilisation | 50% | 49.6% at synthesis, 54.5% routed | met; outline fixed at RTL freeze | run 03, run 22 |
| die area | 3,912,164 um2 | 3,912,163.9 um2 | met | sign-off of run 22 |
| static IR drop | 3% per rail | 0.20% (2.43 mV on VDD, 2.35 mV on VSS), fed over the 27 TopMetal1 pin stripes of each rail | met | sign-off of run 22 |
| DRC and LVS | clean | clean (kit decks, no waiver) | met | sign-off of run 22 |
| power | | 40.55 mW | | sign-off of run 22 |
| clock trunks on Metal4 and Metal5 | 0 violations | 0 (842 in run 19) | met | `checks/manufacturability`, run 22 |
| one-site padding | 0 violations | 0 | met | `checks/manufacturability`, run 22 |
| reserved Metal4 and Metal5 tracks | 0 violations | 0 | met | `checks/manufacturability`, run 22 |
| nothing on TopMetal2, TM2.bR | 0 | 0 | met | `checks/topmetal2`, run 22 |
| SRAM clock lead at slow | 0.9 to 1.2 ns before the register mean | 0.943 to 1.159 ns | met | `checks/clocks`, run 22 |
| scan shift, eight chains within 10% | every chain shifts | 4 x 463 and 4 x 462 flops, all shift | met | `checks/scan_shift`, run 22 |
| four-state reset, floorplan and scan targets | pass | pass | met | `checks/reset_xprop`, `checks/floorplan_check.py`, run 22 |
| hand-off views and integration trial | pass | pass | met | `make views`, `make integration`, run 22 |
| one `make signoff` from a clean checkout | SIGNOFF PASS, own checks pass | SIGNOFF PASS, every own check passes, 2 h 8 min | met | run 23 |

Not a target: the spread of `core_clk` insertion at slow is 1.64 ns over all register
clock pins (2.056 to 3.691 ns), up from 1.14 ns in run 19, because the latest branch runs
through trunk nets that go round a macro and now keep to Metal4 and Metal5.

Our own checks ran on runs 22 and 23 inside `make signoff`, each also on a damaged input that it
must reject. The Liberty views and the SPEF of each corner take sign-off's extraction of
that corner, written again in the database's names (*Garwolin-VDI integration notes*,
section Views). The records are in `runs/`, the sign-off figures of run 22 in
`runs/signoff.csv`.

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
the padding and reserved-track measurements, the four-state reset check and the scan
shift simulation, each of our own checks also on a damaged input that it must reject.
CI calls it from `.ci/run`; it took 10 minutes in a clean clone of commit d6f9599 with an empty HOME.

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
| `make signoff` | rebuilds to GDS and the ECO, and runs the full sign-off with `--record`, our own checks, the views and the integration trial |
| `make views`, `make integration` | the hand-off views of the final database and the integration trial on them |
| `make ci` | the landing checks |
