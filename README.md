# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.

![Routed layout of run 04](runs/04_routed.png)

Run 04, routed: the mask macros in the corners, the accumulator macros beside their two
channels, the logic in the central band, and the pixel and result pins at the bottom
centre.

The RTL is frozen at commit dc780f0. The outline that 50% utilisation of the first
synthesis gives is a core of 2,721.6 x 1,360.8 um in a die of 2,797.2 x 1,398.6 um.

The specification is in `doc/plan.rst` (structure, floorplan, clocking) and
`doc/interface.rst` (ports, registers, result record). `doc/design_review.rst` lists the
faults found in the plan and the test or run that covers each.

## Targets and measured results

The design is **not signed off**. The last full sign-off ran on run 04, the first
routed layout, whose RTL predates the freeze at commit dc780f0 by one register. Its
verdict is `SIGNOFF FAIL`, and every miss stands in `signoff/pending`. Run 04 used the
RTL of commit 89372f0 and the flow of commit 1f95ea6 without run 05's changes (listed
in its record), and the sign-off configuration of commit b37d24e. The committed flow
routed the frozen RTL in run 08 (commit 94537b1) with setup met (+1.908 ns at
slow, flow extraction), hold -0.062 ns at fast on 74 endpoints and the SRAM clock lead
inside its window; sign-off has not yet been run on run 08. The records are in
`runs/`.

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | -0.472 ns on `ahb_hresetn` into the core's synchroniser, every other path met | open; the RTL of dc780f0 removes the path (+1.535 ns at run 05's clock tree) | sign-off of run 04 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met | met in run 04 | sign-off of run 04 |
| hold, every corner and mode | uncertainty 50 ps | -0.126 ns at fast on 13 scan pins, -0.09 ns in shift | open | sign-off of run 04 |
| pixel input, result output, AHB delays | 3.8, 4.8, 9 ns from the mean clock arrival | met | met in run 04 | sign-off of run 04 |
| clock pin slew at typical | 150 ps | 232 ps on 13 pins | open | sign-off of run 04 |
| SRAM pin slew and load | Liberty limits | 0.699 ns (0.595), 84 fF (64) | open | sign-off of run 04 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload`, commit fe4c3dc |
| result latency | at most 14 cycles | 12 | met | every bench run, commit fe4c3dc |
| size | about 31,000 placed cells | 35,515 cells after routing, with 1,512 tie cells | see the plan's sizing section | run 04 |
| starting utilisation | 50% | 49.6% at synthesis, 53.8% routed | met; outline fixed at RTL freeze, 2,721.6 x 1,360.8 um core | run 03, run 04 |
| static IR drop | 3% per rail | 0.19% (2.3 mV), fed over the 27 TopMetal1 pin stripes of each rail | met in run 04 | sign-off of run 04 |
| DRC and LVS | clean | clean (kit decks, no waiver) | met in run 04 | sign-off of run 04 |
| clock trunks on Metal4 and Metal5 | 0 violations | 3,409 | open | `checks/manufacturability`, run 04 |
| one-site padding | 0 violations | 122 | open | `checks/manufacturability`, run 04 |
| reserved Metal4 and Metal5 tracks | 0 violations | 0 | met in run 04 | `checks/manufacturability`, run 04 |
| nothing on TopMetal2, TM2.bR | 0 | 0 | met in run 04 | `checks/topmetal2`, run 04 |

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
CI calls it from `.ci/run`; it took about 13 minutes in a clean clone of commit b479b3f.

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
| `make signoff` | rebuilds to GDS and runs the full sign-off and our own checks |
| `make ci` | the landing checks |
