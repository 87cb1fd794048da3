# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placement by unit](doc/layout.png)

![Routing, M2 to M7](doc/routing.png)

Both pictures show run flow-13 (built from the content of 16c1eeb) after detailed routing, drawn by `make pictures` from the
routed database and its GDS. In the first, macros are dark grey, flops and the cells that
kept a unit's name are coloured by unit, and the cells that synthesis, the tree and repair
named on their own are light grey. The second shows M2 to M7, power straps included, with
the macros' outlines.

## Targets and results

The block is not signed off. Every figure names the run and commit that made it; the runs
are listed in `runs/runs.rst`, and each miss of the last full sign-off stands in
`signoff/pending`. Bench figures are those of the sign-off bench at commit ef21146. flow-13
is built from the content of 16c1eeb through detailed routing (its tree, route and finish
steps are unchanged since), passed to finish without the ECO (`PORGY_ECO=0`), and signed
off in full from commit 7df7019 with `make signoff`; that run's figures are in
`runs/signoff.csv`. The checks that read the netlist ran again with `--only` after the
ECO stage's port-name fix (14e85bc) and renewed their figures there. flow-14 ran the
reworked ECO on flow-13's route and was stopped in its detailed route, and flow-15 built
the current tree step and power grid to global route; neither has been signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload, ef21146 |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.054 | bench workload, ef21146 |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run, ef21146 |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,142 to 5,146 cycles | bench mbist, ef21146 |
| Bench time | all runs under 40 s together | 27.6 s | sign-off bench, ef21146 |
| Coverage | 90% of lines and branches | 99.66% lines, 98.87% branches | sign-off coverage, ef21146 |
| Mutants | signoff's bars | 93% of all, 80% in control logic | sign-off mutants, ef21146 |
| Size | about 50,000 cells | 127,659 cells at synthesis, 148,918 after routing | flow-13 sign-off, 7df7019 |
| Outline | 390.96 x 195.48 um, 54% starting utilization | 390.96 x 195.48 um, 55.58% | flow-13 sign-off, 7df7019 |
| Scan | 16 chains within 10% | 16 chains of 1,680 to 1,681 flops | flow-13, 16c1eeb |
| SLVT share | at most 28% | 6.94% of the routed cells | flow-13 sign-off, 7df7019 |
| Clock tree | designed, SRAMs early | flops spread 93.3 ps at SS, SRAMs 54.1 ps ahead of the flops; 1 of 660 port registers 2.7 ps outside the window; 7 clock pins over 60 ps at TT | flow-13, 16c1eeb; sign-off, 7df7019 |
| Clock tree, current step | | mean insertion 446.4 ps at SS (flow-13: 602.8), flops spread 162.9 ps with the two-gate flops 50.4 ps late | flow-15, tree trial G (71c6b50) |
| Hold buffers | | 7,803 after the tree, 485 after global routing; 1,406 after the current tree step | flow-13, 16c1eeb; flow-15 trial G |
| Global route | no overflow | 0, 1,352,415 um, setup -62.5 ps, hold +4.7 ps (flow estimates) | flow-13, 16c1eeb |
| Detailed route | clean | 9 violations after 5 passes, 3 h 00 min on 14 threads, peak 48.8 GB | flow-13, 16c1eeb |
| Sign-off timing | met in every mode and corner | setup -35.3 ps (199 endpoints, mem_rdata port, SS), hold -2.3 ps (1 endpoint, FF) | flow-13 sign-off, 7df7019 |
| SRAM reserve | 42 ps on every functional macro path | all 21 macros keep 42 ps (own check) | flow-13 sign-off, 7df7019 |
| Electrical | Liberty and SDC limits | 151 pins over 320 ps slew at SS | flow-13 sign-off, 7df7019 |
| DRC, LVS, routing rules | clean | deck DRC clean; LVS one short (VDD); 7 rule hits, no open | flow-13 sign-off, 7df7019 |
| IR | at most 3% per rail | VDD 3.39% (23.7 mV at the SRAM clock buffers), VSS within; the current grid estimated at 1.56% at placement (10.9 mV, against 2.92% for flow-13's grid there) | flow-13 netlist checks, 14e85bc; flow-15 estimate |
| Power | from the workload | 232 mW | flow-13 netlist checks, 14e85bc |
| Netlist checks | structure, equivalence, gate simulation | pass after the ECO stage's port-name fix (failed in the full run) | flow-13 netlist checks, 14e85bc |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 16 checks pass; misses in `signoff/pending` | flow-13 sign-off, 7df7019 |

## Status

The RTL is complete at full size and was frozen at commit a11ca27 (plan, section RTL
freeze). Two changes followed, each with its reason in its commit: a register stage for
the memory test in each macro wrapper (69c8da7) and, for the netlist four-state run, the
reset of the registers whose unknowns the simulator's pessimism spread (988c256). The
self-checking bench passes its four runs against the bit-accurate model, coverage and
mutants pass their bars in CI, and the four-state run passes.

The flow runs from synthesis through the clock tree, global and detailed routing, the
post-route ECO (`make eco`) and GDS (`make flow`), and `make signoff` runs the whole
sign-off and the project's own checks on the routed block. flow-13 is the first run of
the frozen RTL through a complete sign-off: gates cloned by location and free-running
flops in location clusters under one root tree, the SRAMs on early branches, the scan
chains reordered by clock leaf, and a detailed route that ends with nine violations.

Open, with the work that each needs:

- Size: 127,659 cells against the planned 50,000 (the sign-off's ceiling is 1.5 times
  its 100,000). The bulk is the arithmetic that the plan's formulas need at the stated
  rates, and the per-lane register copies that timing needs.
- IR: VDD 3.39% at the SRAM clock buffers (flow-13), above the 3% limit. The current
  floorplan runs M8 and M9 at half the pitch, which halved the drop in an estimate at
  placement (flow-15); it is not signed off yet.
- ECO: on flow-13's route the reworked repair changed 129 cells and 366 flavours and
  reached an estimated -20.2 ps of setup, but its detailed route visits the whole die in
  its first pass and keeps every old wire in its first three, and after two passes
  (2 h 08 min) 12,949 violations remained, so it was stopped (flow-14). The misses it
  would repair (setup -35.3 ps, hold -2.3 ps, 151 slew pins, nine router violations)
  stand. It must route far fewer nets: about 800 of its 1,129 were only tried by the
  resizer.
- Clock tree: flow-13's tree is about 600 ps deep at SS, and the derates on it cost the
  fabric port about 50 ps of its input budget. The current tree step stops at the gates
  and takes 156 ps off, but the flops behind two gates come 50 ps late (flow-15, trial G),
  which needs another tree step before the next route. The scan reorder now renames the old
  chain-end nets itself (flow-15).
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
