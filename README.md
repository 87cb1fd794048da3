# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Floorplan and placement by unit](doc/layout.png)

The picture shows run flow-6 after its clock tree and hold repair: macros in dark grey,
flops and the cells that kept a unit's name coloured by unit, and the cells that
synthesis, the tree and repair named on their own in light grey.

## Targets and results

The block is not signed off. Figures name the run that made them; runs are listed in
`runs/runs.rst`. Bench figures come from the bench at commit e5a79ae.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.042 | bench workload |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,136 to 5,146 cycles | bench mbist |
| Coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | sign-off coverage, e5a79ae |
| Size | about 50,000 cells | 122,215 cells at synthesis | flow-7 |
| Outline | 2:1, 54% starting utilization | 390.96 x 195.48 um, 54% | flow-7 |
| Scan | 16 chains within 10% | 16 chains of 1,519 to 1,520 flops | flow-7 |
| SLVT share | at most 28% | 4.48% after placement repair | flow-7 |
| Setup at SS, `func` | WNS no worse than -42 ps at placement | -31.1 ps, TNS -3.56 ns, after placement repair | flow-7 |
| SRAM reserve | 42 ps on every functional macro path | inputs 399 ps, outputs 224 ps or more at placement, ideal clock | flow-7 |
| Hold at FF, `func` | met | -160 ps, 6,559 endpoints after the tree | flow-6 |
| Global route | no overflow | 0 | flow-6 |
| Detailed route | clean | 42,191 violations after the first pass, stopped | flow-6 |
| DRC, LVS, IR (3%), power, full sign-off | clean, 3% per rail | not run | none |

## Status

The RTL is complete at full size: every unit, all 21 macros behind BIST-muxed wrappers,
four March C- controllers, and `STATS_CYCLES` set to 3. The self-checking bench passes
all 12 runs against the bit-accurate model, coverage and mutants pass their bars, and
the four-state run passes. The flow runs from synthesis through the clock tree, global
and detailed routing to GDS (`make finish`), and `make signoff` runs the whole sign-off
and the project's own checks on the routed block.

Open, with the work that each needs:

- Size: 122,215 cells against the planned 50,000 (the sign-off's ceiling is 1.5 times
  its 100,000). The bulk is the arithmetic that the plan's formulas need at the stated
  rates, and the per-lane register copies that timing needs.
- Placed timing meets the placement target in flow-7 (-31.1 ps against -42 ps) with
  ideal clocks. The tree's present spread takes it to -380 ps, and the solver has been
  reworked since (commit e5a79ae) without a new placement.
- Mutant 113 (a memory-test controller's clock enable without its reset term) has no
  test. The bench's 12 runs take about 100 s on the loaded machine, against 40 s.
- Clock tree: the flops' arrivals spread over about 280 ps, because the tree builder
  pads free branches against clock-gate branches without matching them. Hold repair then
  needs over 25,000 buffers. The chains now group flops by clock gate, and the SRAM clock
  taps moved one level up; neither has run through a tree yet.
- Routing: the first full pass (flow-6) routed globally without overflow, but its
  detailed router left 42,191 violations after its first pass (mostly M2 pin access in
  dense clusters, which 25,497 hold buffers made denser) and was stopped. GDS, DRC, LVS,
  IR, power and the full sign-off have not run. The RTL is not frozen.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. It also needs OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang reader, Verilator 5, Icarus Verilog, KLayout and
Python 3. `.ci/run` installs the Debian packages it needs.

## Test command

```
make ci
```

It runs `signoff run signoff/porgy.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the flow's own constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan check with its failing
case. `make flow` builds to GDS (stages synth, floorplan, global_place, place, cts,
global_route, route, finish), `make signoff` runs the whole sign-off and the project's own
checks on the routed block, `make checks` runs the project's own checks, and
`make checks-selftest` shows each of them failing on a bad input.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `porgy` is the top |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/`, `tests/` | the self-checking testbench, its vectors, unit benches, check inputs |
| `model/` | the bit-accurate Python reference model, the vector generator, the solver's schedule generator |
| `flow/` | ORFS configuration, constraints by mode, the team's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | plan, interface, design review, verification |
| `runs/` | the table of runs and the records of those that decided something |
