# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placement by unit](doc/layout.png)

![Routing, M2 to M7](doc/routing.png)

Both pictures show run flow-20 after detailed routing, drawn by `make pictures` from the
routed database and its GDS. In the first, macros are dark grey, flops and the cells that
kept a unit's name are coloured by unit, and the cells that synthesis, the tree and repair
named on their own are light grey. The second shows M2 to M7, power straps included, with
the macros' outlines.

## Targets and results

The block is signed off: `make signoff` from a clean checkout of commit 8c24e5f ended in
`SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
and the project's own checks passed on the same database. Every figure names the run and
commit that made it; the runs are listed in `runs/runs.rst`, and `signoff/pending` is
empty. Bench figures are those of the sign-off bench at commit ef21146. flow-20 takes
flow-19's synthesis and placement (flow inputs of b920382) through the tree step with the
macro split (2d15a58), routing, the ECO and GDS; its views are committed at 8c24e5f, and
that run's figures are in `runs/signoff.csv`.

**Release 1.0** is commit 3005b59. `signoff run signoff/porgy.toml --release` from a clean
checkout of it, on the flow-20 database, ended in `SIGNOFF PASS porgy: 30 passed; not
applicable: frozen, antenna, levels, faults` (the record check now compares the figures
with `runs/signoff.csv`); how it was built and what was not run again at that commit is in
`runs/release-1.0.rst`. Nothing is open in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload, ef21146 |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.054 | bench workload, ef21146 |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run, ef21146 |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,142 to 5,146 cycles | bench mbist, ef21146 |
| Bench time | all runs under 40 s together | 27.6 s | sign-off bench, ef21146 |
| Coverage | 90% of lines and branches | 99.66% lines, 98.87% branches | sign-off coverage, ef21146 |
| Mutants | signoff's bars | 93% of all, 80% in control logic | sign-off mutants, ef21146 |
| Size | about 50,000 cells | 127,659 cells at synthesis, 137,210 placed after routing | flow-20 sign-off, 8c24e5f |
| Outline | 390.96 x 195.48 um, 54% starting utilization | 390.96 x 195.48 um, 58.9% after routing | flow-20 sign-off, 8c24e5f |
| Scan | 16 chains within 10% | 16 chains of 1,680 to 1,681 flops; scan flush passes on the final netlist | flow-20 sign-off, 8c24e5f |
| SLVT share | at most 28% | 6.94% of the routed cells | flow-20 sign-off, 8c24e5f |
| Clock tree | designed, SRAMs early | mean insertion 377.9 ps at SS, 283.5 at TT, 229.6 at FF; flops spread 167.7 ps at SS after the tree step, the flops behind two gates 51.6 ps late on average; SRAMs 50.7 to 61.4 ps ahead of their flops at SS; no register clock pin over 60 ps at TT (worst 53.9 ps); every port register inside the window (worst 31.7 of 42.1 ps) | flow-20 sign-off, 8c24e5f; tree step of flow-20 |
| Hold buffers | | 4,380 after the tree step (its repair ran to the end), 395 after global routing | flow-20 |
| Global route | no overflow | 0, 1,260,819 um, setup -17.9 ps (flow estimate), 37 min 48 s | flow-20 |
| Detailed route | clean | 0 violations, 42 min 22 s on 14 threads, peak 48.2 GB | flow-20 |
| Sign-off timing | met in every mode and corner | met: setup +6.1 ps at SS; hold +11.4 ps at SS, +3.1 ps at FF | flow-20 sign-off, 8c24e5f |
| SRAM reserve | 42 ps on every functional macro path | all 21 macros keep 42 ps (own check) | flow-20 sign-off, 8c24e5f |
| Electrical | Liberty and SDC limits | met: no pin over 320 ps slew (worst 313.0 ps at SS), no load over its limit, every port buffered | flow-20 sign-off, 8c24e5f |
| DRC, LVS, routing rules | clean | deck DRC clean; LVS clean; routing clean | flow-20 sign-off, 8c24e5f |
| IR | at most 3% per rail | VDD 2.04% (14.3 mV), VSS 1.46% | flow-20 sign-off, 8c24e5f |
| Power | from the workload | 199.7 mW (macros 134.0 mW, estimates) | flow-20 sign-off, 8c24e5f |
| Netlist checks | structure, equivalence, gate simulation | pass | flow-20 sign-off, 8c24e5f |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none open | flow-20 sign-off, 8c24e5f |

## Status

The RTL is complete at full size and was frozen at commit a11ca27 (plan, section RTL
freeze). Two changes followed, each with its reason in its commit: a register stage for
the memory test in each macro wrapper (69c8da7) and, for the netlist four-state run, the
reset of the registers whose unknowns the simulator's pessimism spread (988c256). The
self-checking bench passes its four runs against the bit-accurate model, coverage and
mutants pass their bars in CI, and the four-state run passes.

The flow runs from synthesis through the clock tree, global and detailed routing, the
post-route ECO (`make eco`) and GDS (`make flow`), and `make signoff` runs the whole
sign-off and the project's own checks on the routed block. flow-20 is the current
routed block: the tree stops at the cloned gates and cluster buffers, the SRAMs sit on
early branches, the scan chains are reordered by clock leaf with their ends near the
mean clock and their port buffers kept, no clock cluster spans a macro, stacked macros stand 0.96 um apart, M8 and M9
carry straps every 5.4 um, global routing's repair works 25% inside the slew limit and
10% inside the load limit, and the ECO changes only threshold flavours, so that every
wire stays as routed. Its sign-off passes all 29 checks that apply (SIGNOFF PASS).

Weaknesses that stay, with the work that each needs (none is a sign-off miss):

- Size: 127,659 cells against the planned 50,000 (the sign-off's ceiling is 1.5 times
  its 100,000). The bulk is the arithmetic that the plan's formulas need at the stated
  rates, and the per-lane register copies that timing needs.
- Clock tree: the flops behind two gates come 52 ps late on average after the tree step
  (flow-20; 53 ps in flow-17 and flow-19); every port register is inside the window. The
  macro split of flow-20 gave a different tree with 4,380 hold buffers after the tree step
  (flow-19: 313, with its repair stopped early), so the block carries about 3,900 more
  hold buffers than flow-19. Moving the bank gates to the
  root clock with both enables evened the flops out but cost 4,000 more hold buffers
  and 58 ps of setup after the tree (flow-16, trial H), so it was dropped.
- ECO: a detailed route in a new session reads the routed database with violations all
  over the die that the routing session did not have (a probe found 63 in one 60 x 60 um
  window of flow-13), so the ECO that resizes and buffers (`PORGY_ECO=1`) is not the
  default; the default changes flavours only.
- Mutant 113 (the reset term of a memory-test controller's clock enable) is caught only
  from a chosen random start (the `fabric_error` run, seed 98). From a start of zeros or
  ones a proof (SymbiYosys, PDR) shows that it changes no output, so no directed test can
  catch it (Porgy verification notes, section Mutants).

## Hand-off views

`make views` writes the views for chip integration from the routed database into
`build/porgy/views`: GDS, an abstract LEF, Liberty port timing models at SS and FF in
`func`, the netlist with and without supply pins, SPEF and the SDC of every mode. The
Porgy integration notes say which view serves what, and the Porgy test description gives
the scan chains and the memory test. `make views-check` compares a few arcs of each model
with the block's own timing, and `make views-check-selftest` shows that check failing on a
bad model. The LEF and the models are committed once a routed database is signed off or
its misses are listed.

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
global_route, route, eco, finish), `make signoff` runs the whole sign-off and the project's own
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
