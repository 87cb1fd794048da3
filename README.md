# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placement by unit](doc/layout.png)

![Routing, M2 to M7](doc/routing.png)

Both pictures show run flow-20 after detailed routing, drawn by `make pictures` from the
routed database and its GDS. flow-21, the current block, has the same cells and signal
wires (its final DEF's components and nets are equal byte for byte). In the first, macros are dark grey, flops and the cells that
kept a unit's name are coloured by unit, and the cells that synthesis, the tree and repair
named on their own are light grey. The second shows M2 to M7, power straps included, with
the macros' outlines.

## Targets and results

The RTL at the head differs from the signed-off layout's. Commits 6d5daa5 and fb99d0b mend
the status packet hand-over, the solver's result on a pivot failure and the fabric error
reporting, and no layout of that RTL is signed off yet. Its first layout, flow-22, routed
clean but missed setup by 125 ps at the slow corner, because synthesis mapped the mended
RTL 117 ps slower than the frozen one (`runs/flow-22.rst`); its misses stand in
`signoff/pending`. Synthesis now maps in one pass (7023b61), which leaves +307.8 ps before
any wire on the mended RTL, and flow-23 took that netlist through global routing with
+12.2 ps of setup slack in the flow's own timing (`runs/flow-23.rst`). The table below is that of the signed-off layout, flow-21, built from
the RTL of 94ca0fb, except for the bench rows, which come from the head's RTL.

The block is signed off on run flow-21: `make signoff` at commit b5aadba ended in
`SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and the project's own checks passed on the same database. That
build folder was made by `make signoff` from a clean checkout of dc564d5 (the same flow
inputs) with an empty build folder, whose sign-off failed only because `make signoff` did
not yet write the hand-off views that it compares. `make signoff` has not yet run as one
command from a clean checkout of b5aadba with an empty build folder. Every figure names the
run and commit that made it; the runs are listed in `runs/runs.rst`. flow-21 has the
same cells and wires as flow-20, with fewer V1 cuts between the supply rails, so its
timing, power and views are flow-20's, and its figures are in `runs/signoff.csv`.

**Release 1.0.1** is commit b5aadba. `signoff run signoff/porgy.toml --release` from a
clean checkout of it, on the flow-21 database, ended in `SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna, levels, faults`
(the record check passed 22 of 22 figures against `runs/signoff.csv`); how it was built
and what was not run is in `runs/release-1.0.1.rst`. It holds the RTL before the mends.

**Release 1.0** is commit 3005b59, signed off on the flow-20 database (`SIGNOFF PASS
porgy: 30 passed; not applicable: frozen, antenna, levels, faults` with `--release`). It
cannot be rebuilt from its checkout on a machine of the project's kind: a clean `make
signoff` of release 1.0 was killed in detailed routing at 49.0 GB on a 48 GiB machine
(`runs/release-1.0.rst`, section Clean rebuild). Its router's workers each loaded the V1
cuts of the supply rails in their window (5.2 million in all); flow-21 connects the rails with a cut every 0.54 um and
routes the same wires at a peak of 37.0 GB.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload, 52067df |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.054 | bench workload, 52067df |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run, 52067df |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,139 to 5,146 cycles | every bench run with a test, 52067df |
| Bench time | all runs under 40 s together | 36.0 s for six runs | sign-off bench, 52067df |
| Coverage | 90% of lines and branches | 99.69% lines, 98.87% branches | sign-off coverage, 52067df |
| Mutants | signoff's bars | 93% of all, 80% in control logic | sign-off mutants, 52067df |
| Size | about 50,000 cells | 127,659 cells at synthesis, 137,210 placed after routing | flow-21 sign-off, b5aadba |
| Outline | 390.96 x 195.48 um, 54% starting utilization | 390.96 x 195.48 um, 58.9% after routing | flow-21 sign-off, b5aadba |
| Scan | 16 chains within 10% | 16 chains of 1,680 to 1,681 flops; scan flush passes on the final netlist | flow-21 sign-off, b5aadba |
| SLVT share | at most 28% | 6.94% of the routed cells | flow-21 sign-off, b5aadba |
| Clock tree | designed, SRAMs early | mean insertion 377.9 ps at SS, 283.5 at TT, 229.6 at FF; flops spread 167.7 ps at SS after the tree step, the flops behind two gates 51.6 ps late on average; SRAMs 50.7 to 61.4 ps ahead of their flops at SS; no register clock pin over 60 ps at TT (worst 53.9 ps); every port register inside the window (worst 31.7 of 42.1 ps) | flow-21 sign-off, b5aadba; tree step of flow-21 |
| Hold buffers | | 4,380 after the tree step (its repair ran to the end), 395 after global routing | flow-21 |
| Global route | no overflow | 0, 1,260,819 um, setup -17.9 ps (flow estimate), 37 min 07 s | flow-21 |
| Detailed route | clean, within the machine's 48 GiB | 0 violations, 40 min 17 s on 14 threads, peak 37.0 GB (flow-20: 48.2 GB) | flow-21 |
| Sign-off timing | met in every mode and corner | met: setup +6.1 ps at SS; hold +11.4 ps at SS, +3.1 ps at FF | flow-21 sign-off, b5aadba |
| SRAM reserve | 42 ps on every functional macro path | all 21 macros keep 42 ps (own check) | flow-21 sign-off, b5aadba |
| Electrical | Liberty and SDC limits | met: no pin over 320 ps slew (worst 313.0 ps at SS), no load over its limit, every port buffered | flow-21 sign-off, b5aadba |
| DRC, LVS, routing rules | clean | deck DRC clean; LVS clean; routing clean | flow-21 sign-off, b5aadba |
| IR | at most 3% per rail | VDD 2.15% (15.0 mV), VSS 1.62% (11.4 mV) | flow-21 sign-off, b5aadba |
| Power | from the workload | 199.7 mW (macros 134.0 mW, estimates) | flow-21 sign-off, b5aadba |
| Netlist checks | structure, equivalence, gate simulation | pass | flow-21 sign-off, b5aadba |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none open | flow-21 sign-off, b5aadba |

## Status

The RTL is complete at full size and was frozen at commit a11ca27 (plan, section RTL
freeze). The changes since, each with its reason in its commit, are the register stage
for the memory test in each macro wrapper (69c8da7) and the mends of 6d5daa5: the next
frame and the restart after a memory test wait for a status packet's last word, a failed
pivot no longer overwrites the previous bin's fit, and every error beat sets the fabric
error flag and drops the grid of its own stats frame only. The self-checking bench passes
its runs against the bit-accurate model, and coverage and mutants pass their bars in CI.
The four-state run passes on the RTL. On a netlist it keeps unknowns that the Porgy
verification notes (section Running) trace to the simulator's pessimism.

The flow runs from synthesis through the clock tree, global and detailed routing, the
post-route ECO (`make eco`) and GDS (`make flow`), and `make signoff` runs the whole
sign-off and the project's own checks on the routed block. Every stage runs on a fixed
thread count whatever `NUM_CORES` says (14 up to the router, 6 for the ECO, 8 for the final
report and GDS, 4 for the views), so a build repeats the recorded run. flow-21 is the
current routed block: the supply rails are tied by a V1 cut every 0.54 um, the tree stops at the cloned gates and cluster buffers, the SRAMs sit on
early branches, the scan chains are reordered by clock leaf with their ends near the
mean clock and their port buffers kept, no clock cluster spans a macro, stacked macros stand 0.96 um apart, M8 and M9
carry straps every 5.4 um, global routing's repair works 25% inside the slew limit and
10% inside the load limit, and the ECO changes only threshold flavours, so that every
wire stays as routed. Its sign-off passes all 29 checks that apply (SIGNOFF PASS), and
its detailed route peaks at 37.0 GB.

Weaknesses that stay, with the work that each needs:

- Mended RTL: no layout of the RTL at the head is signed off. flow-22 missed setup by
  125 ps and broke scan chain 7 in its tree step's reorder (`runs/flow-22.rst`); a whole
  build with the one-pass synthesis, a clean `scan_flush` and the sign-off are next, then
  the release and the views.

- Clean rebuild: `make signoff` has built the block from an empty build folder (flow-21,
  from dc564d5) and signed it off at b5aadba on that folder, but it has not yet run as one
  command from a clean checkout of b5aadba. Such a run takes about three and a half hours
  on 15 cores.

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
  from a chosen random start (the `fabric_error` run, seed 10). From a start of zeros or
  ones a proof (SymbiYosys, PDR) shows that it changes no output, so no directed test can
  catch it (Porgy verification notes, section Mutants).

## Hand-off views

`make views` writes the views for chip integration from the routed database into
`build/porgy/views`: GDS, an abstract LEF, Liberty port timing models at SS and FF in
`func`, the netlist with and without supply pins, SPEF, and one SDC for each mode written
by the timer from the routed database, which sources nothing. The
Porgy integration notes say which view serves what, and the Porgy test description gives
the scan chains and the memory test. `make views-check` compares a few arcs of each model
with the block's own timing, and `make views-check-selftest` shows that check failing on a
bad model. `make views-sdc-check` reads each SDC alone onto the delivered netlist with the
kit's Liberty in a fresh timer session, and `make views-sdc-check-selftest` shows it
failing on a copy with a `source` line and on one with a missing pin. The LEF and the
models are committed once a routed database is signed off or its misses are listed.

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
global_route, route, eco, finish), `make signoff` builds what is missing, writes the
hand-off views, and runs the whole sign-off and the project's own checks on the routed block, `make checks` runs the project's own checks, and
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
