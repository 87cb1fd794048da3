# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placement by unit](doc/layout.png)

![Routing, M2 to M7](doc/routing.png)

Both pictures show run flow-8 after detailed routing, drawn by `make pictures` from the
routed database and its GDS. In the first, macros are dark grey, flops and the cells that
kept a unit's name are coloured by unit, and the cells that synthesis, the tree and repair
named on their own are light grey. The second shows M2 to M7, power straps included, with
the macros' outlines.

## Targets and results

The block is not signed off. Figures name the run that made them; runs are listed in
`runs/runs.rst`. Bench figures come from the bench at commit 738efc1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload, 738efc1 |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.054 | bench workload, 738efc1 |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,136 cycles | bench mbist, 738efc1 |
| Bench time | all runs under 40 s together | 35.5 s (loaded machine) | sign-off bench, 738efc1 |
| Coverage | 90% of lines and branches | 99.65% lines, 98.84% branches | sign-off coverage, 738efc1 |
| Size | about 50,000 cells | 121,366 cells at synthesis | flow-9 |
| Outline | 2:1, 54% starting utilization | 390.96 x 195.48 um, 54% | flow-7, flow-9 |
| Scan | 16 chains within 10% | 16 chains of 1,567 to 1,568 flops | flow-9 |
| SLVT share | at most 28% | 3.84% after placement repair | flow-9 |
| Setup at SS | WNS no worse than -42 ps at placement | -25.2 ps, TNS -2.37 ns (flow constraints) | flow-9 |
| SRAM reserve | 42 ps on every functional macro path | inputs 394 ps, outputs 240 ps or more at placement, ideal clock | flow-9 |
| Clock tree | designed, SRAMs early | flops spread 158 ps, SRAMs 47 to 62 ps early at SS | flow-9 |
| Setup after the tree | met | -91.0 ps (flow constraints, after repair) | flow-9 |
| Hold after the tree | met | -96.8 ps (flow constraints, after repair) | flow-9 |
| Global route | no overflow | 0 | flow-8 |
| Detailed route | clean | 2,988 violations after two passes (stopped) | flow-8 |
| Utilization after routing | none | 58% of the 388.8 x 193.32 um core (43,385 um2 of cells and macros) | flow-8 |
| Sign-off timing | met in every mode and corner | setup -480.9 ps, hold -227.4 ps (func, SS) | flow-8 |
| DRC, LVS, routing rules | clean | 67 DRC hits of 7 rules; 75 shorts; 2,027 rule hits, no open | flow-8 |
| IR | at most 3% per rail | VDD 4.10%, VSS 2.97% | flow-8 |
| Power | from the workload | 193.3 mW at TT (estimate: macros from Liberty) | flow-8 |
| Full sign-off | SIGNOFF PASS | not signed off: misses listed in `signoff/pending` | flow-8 |

## Status

The RTL is complete at full size and frozen at commit a11ca27 (plan, section RTL
freeze): every unit, all 21 macros behind BIST-muxed wrappers, four March C- controllers,
and `STATS_CYCLES` set to 3. After the freeze, every RTL change names its reason in its
commit message. The self-checking bench passes its four runs against the bit-accurate
model in 35.5 s of processor time, coverage and mutants pass their bars in CI, and the
four-state run passes. The flow runs from synthesis through the clock tree, global and
detailed routing to GDS (`make finish`), and `make signoff` runs the whole sign-off and
the project's own checks on the routed block.

Open, with the work that each needs:

- Size: 122,215 cells against the planned 50,000 (the sign-off's ceiling is 1.5 times
  its 100,000). The bulk is the arithmetic that the plan's formulas need at the stated
  rates, and the per-lane register copies that timing needs.
- Clock tree: the flops' arrivals spread over about 230 ps, because the tree builder
  pads free branches against clock-gate branches without matching them, and the SRAMs
  come out after the flops that feed them. Hold repair then adds about 17,000 cells, and
  setup after the tree falls to -380 ps (flow-7).
- Routing and sign-off: the first routed pass (flow-8) is flow-7's database, of the RTL
  of c129bd4, which predates the solver's rework. Its detailed route was cut short at two
  passes to reach sign-off the same day. Its full sign-off run ended in SIGNOFF FAIL
  with 19 checks passed and rtl, structure, routing, ir, drc, lvs, slack, clocks,
  electrical and record failed; the project's SRAM reserve and netlist four-state runs
  failed too. Structure is now met by listing the interface's constant outputs and pad
  bits; each miss stands in `signoff/pending` with its figure, and
  `runs/flow-8.rst` has them all. flow-9, on the frozen RTL with the designed clock tree,
  has reached global route.
- Mutant 113 is caught only from one chosen random start (seed 98), which has to be
  chosen again after any RTL change.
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
