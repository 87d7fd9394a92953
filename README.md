# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.

![Routed layout of run 12](runs/12_routed.png)

Run 12, routed and after the ECO (run 13 differs only in its fillers): the mask macros in
the corners, the accumulator macros beside their two channels, the logic in the central
band, and the pixel and result pins at the bottom centre.

The RTL is frozen at commit dc780f0. The outline that 50% utilisation of the first
synthesis gives is a core of 2,721.6 x 1,360.8 um in a die of 2,797.2 x 1,398.6 um.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, ECO) and
`doc/interface.rst` (ports, registers, result record). `doc/design_review.rst` lists the
faults found in the plan and the test or run that covers each.

## Targets and measured results

The design is **not signed off**. The last full sign-off ran on run 13: the routed
database of run 08 (flow of commit 94537b1) after the three-round ECO of `make eco`
(scripts of the commit that adds this table; run 12 was the same ECO before the fillers
got a session of their own). Its verdict is `SIGNOFF OPEN` (28 checks pass, electrical
open): one SRAM input pin misses its slew limit, and the clock trunk rule is open.
Every open item stands in `signoff/pending`. The records are in `runs/`.

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | worst slack +0.811 ns over both modes and all corners | met | sign-off of run 13 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met | met | sign-off of run 13 |
| hold, slow and fast corners, both modes | uncertainty 50 ps | met, worst +0.051 ns | met | sign-off of run 13 |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met | sign-off of run 13 |
| clock pin slew at typical | 150 ps | met (35 pins over in run 08) | met | sign-off of run 13 |
| slew, load and fanout | Liberty limits | one SRAM pin: 0.675 ns against 0.595 ns at slow (`u_mask0` `A_DIN[15]`); load and fanout met | open | sign-off of run 13 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload` in sign-off of run 13 |
| result latency | at most 14 cycles | 12 | met | every bench run, sign-off of run 13 |
| size | about 31,000 placed cells | 36,220 cells routed, of which 1,518 tie cells and 355 ECO buffers | see the plan's sizing section | run 13 |
| starting utilisation | 50% | 49.6% at synthesis, 54.4% routed | met; outline fixed at RTL freeze, 2,721.6 x 1,360.8 um core | run 03, run 13 |
| static IR drop | 3% per rail | 0.20% (VDD 2.43 mV, VSS 2.37 mV), fed over the 27 TopMetal1 pin stripes of each rail | met | sign-off of run 13 |
| DRC and LVS | clean | clean (kit decks, no waiver) | met | sign-off of run 13 |
| clock trunks on Metal4 and Metal5 | 0 violations | 937 shapes below Metal4 (1,761 in run 08) | open | `checks/manufacturability`, run 13 |
| one-site padding | 0 violations | 0 | met | `checks/manufacturability`, run 13 |
| reserved Metal4 and Metal5 tracks | 0 violations | 0 | met | `checks/manufacturability`, run 13 |
| nothing on TopMetal2, TM2.bR | 0 | 0 | met | `checks/topmetal2`, run 13 |
| SRAM clock lead at slow | 0.9 to 1.2 ns before the register mean | 0.915 to 1.157 ns | met | `checks/clocks`, run 13 |

Our own checks on run 13: rule measurements, clock insertion and SRAM lead, TopMetal2 and
the hand-off views. The four-state reset check on the final netlist, the scan shift
through all eight chains and the floorplan and scan target check ran on run 12, whose
netlist and placement run 13 keeps apart from its fillers. Each passed except the trunk
measurement, and each is seen to reject a damaged input. The
Liberty views and the SPEF of each corner take sign-off's extraction of that corner,
written again in the database's names (*Garwolin-VDI integration notes*, section Views).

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
CI calls it from `.ci/run`; it took about 10 minutes in a clean clone of commit 686bf60.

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
| `make signoff` | rebuilds to GDS and the ECO, and runs the full sign-off, our own checks and the views |
| `make ci` | the landing checks |
