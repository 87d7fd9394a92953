# Garwolin-VDI

Garwolin-VDI is the virtual-detector integrator of a 4D-STEM detector interface chip. It
takes 128x128 diffraction patterns from the frame receiver at eight 12-bit pixels per
cycle, weights every pixel by four signed 4-bit masks, forms the intensity and the first
moments, and accumulates the seven 36-bit sums of each scan position over up to 16 passes
of a scan line. Results leave on a 64-bit valid-only port, and a 32-bit AHB-Lite slave
loads the masks and line settings. The block is built on IHP SG13G2 at 105 MHz with
OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock and rule hooks.

![Placed layout](runs/placed.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking) and
`doc/interface.rst` (ports, registers, result record). `doc/design_review.rst` lists the
faults found in the plan and the test or run that covers each.

## Targets and measured results

The design is **not signed off**. Figures name the commit and run that produced them.

| target | required | measured | state | source |
|---|---|---|---|---|
| core clock, setup at slow corner with OCV | 105 MHz (9.523 ns), uncertainty 0.3 ns | WNS +0.008 ns after placement, ideal clocks | open: placement only | run 02, commit 89372f0 |
| fabric clock | 50 MHz, uncertainty 0.6 ns | met after placement | open: placement only | run 02 |
| hold at fast corner | uncertainty 50 ps | -0.306 ns on 653 SRAM input pins, ideal clocks | open: needs the clock tree | run 02 |
| pixel input delay | 3.8 ns | worst +2.16 ns (pix_sop to mask address) | open: placement only | run 02 |
| result output delay | 4.8 ns | worst +3.29 ns | open: placement only | run 02 |
| AHB input and output delay | 9 ns | worst +0.008 ns (ahb_hresetn into the core's synchroniser) | open: placement only | run 02 |
| throughput | one pattern per 2,048 cycles | 2,048 | met | bench `test=workload`, commit fe4c3dc |
| result latency | at most 14 cycles | 12 | met | every bench run, commit fe4c3dc |
| size | about 31,000 placed cells | 36,518 placed, of which 5,224 tie cells | see the plan's sizing | run 02 |
| starting utilisation | 50% | 55% at placement on the planned outline | open: outline fixed at RTL freeze | run 02 |
| static IR drop | 3% per rail | not measured | open | |
| manufacturability rules | zero violations each | not measured on a routed database | open | |
| DRC and LVS | clean | not run | open | |

## Test command

```
make ci
```

`make ci` runs `signoff` on the lock, the design, the testbench, coverage and mutants, the
flow through placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan target check
with its damaged-floorplan counterpart, and `signoff run --early` on the placed database.
CI calls it from `.ci/run`.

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
