# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placement by unit](doc/layout.png)

![Routing, M2 to M7](doc/routing.png)

Both pictures show run flow-25 after detailed routing, drawn by `make pictures` from the
routed database and its GDS (67e030c). In the first, macros are dark grey, flops and the cells that
kept a unit's name are coloured by unit, and the cells that synthesis, the tree and repair
named on their own are light grey. The second shows M2 to M7, power straps included, with
the macros' outlines.

## Targets and results

The head's layout is flow-25: the mended RTL (6d5daa5, fb99d0b), synthesis in one ABC pass
(7023b61), the scan reorder's fix (cde2af8), the flavour ECO's register step (72f8685) and
the tree step's gate clusters that count a clock gate as two registers (67e030c). It
routed clean, meets setup and hold in every mode and corner, its scan chains flush, and
every register clock pin is under the slew limit (`runs/flow-25.rst`). The table gives
flow-25's figures; every figure names the run and commit that made it, and the runs are
listed in `runs/runs.rst`. `runs/signoff.csv` holds flow-25's figures (the record run at
67e030c), and the committed views are flow-25's.

**Release 1.1** is commit c0dc397, the mended RTL signed off on run flow-25.
`signoff run signoff/porgy.toml --release` from a clean checkout of it, on the flow-25
database, ended in `SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna,
levels, faults`, and `make signoff` on that database ran the project's own checks, which
passed; how it was built and what was not run is in `runs/release-1.1.rst`.

**Release 1.0.1** is commit b5aadba, signed off on run flow-21 (`make signoff` at b5aadba:
`SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
and the project's own checks passed). `signoff run signoff/porgy.toml --release` from a
clean checkout of it, on the flow-21 database, ended in `SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna, levels, faults`;
how it was built and what was not run is in `runs/release-1.0.1.rst`. It holds the RTL
before the mends, whose faults the Porgy interface's rules on the status packet, the
fit and fabric errors describe.

**Release 1.0** is commit 3005b59, signed off on the flow-20 database (`SIGNOFF PASS
porgy: 30 passed; not applicable: frozen, antenna, levels, faults` with `--release`). It
cannot be rebuilt from its checkout on a machine of the project's kind: a clean `make
signoff` of release 1.0 was killed in detailed routing at 49.0 GB on a 48 GiB machine
(`runs/release-1.0.rst`, section Clean rebuild).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | flow-25 sign-off, 67e030c |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.054 | flow-25 sign-off, 67e030c |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run, flow-25 sign-off, 67e030c |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,139 to 5,146 cycles | every bench run with a test, flow-25 sign-off, 67e030c |
| Bench time | all runs under 40 s together | 27.1 s for six runs | flow-25 sign-off, 67e030c |
| Coverage | 90% of lines and branches | 99.68% lines, 98.87% branches | flow-25 sign-off, 67e030c |
| Mutants | signoff's bars | 93% of all, 80% in control logic | flow-25 sign-off, 67e030c |
| Size | about 50,000 cells | 122,738 cells at synthesis (116,557 without buffers and ties), 132,201 placed after routing | flow-25 sign-off, 67e030c |
| Outline | 390.96 x 195.48 um, 54% starting utilization | 390.96 x 195.48 um, 58.3% after routing | flow-25 sign-off, 67e030c |
| Scan | 16 chains within 10% | 16 chains of 1,682 to 1,683 flops; scan flush passes on the final netlist | flow-25, 67e030c |
| SLVT share | at most 28% | 9.06% of the routed cells | flow-25, 67e030c |
| Clock tree | designed, SRAMs early | mean insertion 375.8 ps at SS, 282.2 at TT, 228.5 at FF; flops spread 104.6 ps at SS after the tree step, the flops behind two gates 30.7 ps late on average; SRAMs 53.3 to 60.4 ps ahead of their flops at SS; every port register inside the window (worst 27.9 of 42.1 ps); no register clock pin over 60 ps at TT (worst 50.5 ps) | flow-25 sign-off, 67e030c; tree step of flow-25 |
| Hold buffers | | 4,907 after the tree step, 237 after global routing | flow-25 |
| Global route | no overflow | 0, 1,210,190 um, setup +9.7 ps (flow estimate), 26 min 35 s | flow-25 |
| Detailed route | clean, within the machine's 48 GiB | 0 violations, 35 min 40 s on 14 threads, peak 37.2 GB | flow-25 |
| Sign-off timing | met in every mode and corner | met: setup +14.8 ps at SS; hold +6.0 ps at SS, +7.3 at TT, +3.0 at FF | flow-25 sign-off, 67e030c |
| SRAM reserve | 42 ps on every functional macro path | all 21 macros keep 42 ps (own check) | flow-25, 67e030c |
| Electrical | Liberty and SDC limits | met: no pin over 320 ps slew (worst 313.0 ps at SS), no load over its limit | flow-25 sign-off, 67e030c |
| DRC, LVS, routing rules | clean | deck DRC clean; LVS clean; routing clean | flow-25 sign-off, 67e030c |
| IR | at most 3% per rail | VDD 2.16% (15.1 mV), VSS 1.57% (11.0 mV) | flow-25 sign-off, 67e030c |
| Power | from the workload | 199.4 mW (macros 134.0 mW, estimates) | flow-25 sign-off, 67e030c |
| Netlist checks | structure, equivalence, gate simulation | pass | flow-25 sign-off, 67e030c |
| Full sign-off | SIGNOFF PASS | met: `SIGNOFF PASS porgy: 30 passed` with `--release` | flow-25, release run at c0dc397 |

## Status

The RTL is complete at full size and was frozen at commit a11ca27 (plan, section RTL
freeze). The changes since, each with its reason in its commit, are the register stage
for the memory test in each macro wrapper (69c8da7), the mends of 6d5daa5 (the next
frame and the restart after a memory test wait for a status packet's last word, a failed
pivot no longer overwrites the previous bin's fit, and every error beat sets the fabric
error flag and drops the grid of its own stats frame only) and fb99d0b (a requested
memory test starts after the last word of the frame's status packet, not at its marker).
The self-checking bench passes its runs against the bit-accurate model, and coverage and mutants pass their bars in CI.
The four-state run passes on the RTL. On a netlist it keeps unknowns that the Porgy
verification notes (section Running) trace to the simulator's pessimism.

The flow runs from synthesis through the clock tree, global and detailed routing, the
post-route ECO (`make eco`) and GDS (`make flow`), and `make signoff` runs the whole
sign-off and the project's own checks on the routed block. Every stage runs on a fixed
thread count whatever `NUM_CORES` says (14 up to the router, 6 for the ECO, 8 for the final
report and GDS, 4 for the views), so a build repeats the recorded run. flow-25 is the
current routed block: synthesis maps in one ABC pass, the supply rails are tied by a V1
cut every 0.54 um, the tree stops at the cloned gates and cluster buffers (each clone drives at most 20
registers, a gate counting as two), the SRAMs sit
on early branches, the scan chains are reordered by clock leaf with their ends near the
mean clock and their port buffers kept (the port links restitched first, and every chain
traced again after the reorder, the tree step and global routing), no clock cluster
spans a macro, stacked macros stand 0.96 um apart, M8 and M9 carry straps every 5.4 um,
global routing's repair works 25% inside the slew limit and 10% inside the load limit,
and the ECO changes only threshold flavours, so that every wire stays as routed. Its
detailed route peaks at 37.2 GB.

Weaknesses that stay, with the work that each needs:

- Hold at FF: flow-25's worst hold path is +3.0 ps at FF (`scan_in[5]` to its chain's
  first register), short of the 4 to 6 ps that a chip's flat timing may lose against the
  block alone; the integration notes should be read with this in mind.
- Clean rebuild: `make signoff` has not run as one command from a clean checkout with an
  empty build folder for flow-25: its synthesis, floorplan and placement databases are
  flow-23's (same input checksums as at 67e030c), and the run began at the tree step. Such
  a run takes about three and a half hours on 15 cores.
- Size: 122,738 cells at synthesis against the planned 50,000 (the sign-off's ceiling is
  1.5 times its 100,000, counted without buffers and ties: 116,557). The bulk is the
  arithmetic that the plan's formulas need at the stated rates, and the per-lane
  register copies that timing needs.
- Clock tree: the flops behind two gates come 30.7 ps late on average after the tree step
  (flow-25; 52 ps in flow-20); every port register is inside the window. The tree step
  adds 4,907 hold buffers (flow-19: 313, with its repair stopped early). Moving the bank
  gates to the root clock with both enables evened the flops out but cost 4,000 more hold
  buffers and 58 ps of setup after the tree (flow-16, trial H), so it was dropped.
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
models are committed once a routed database is signed off or its misses are listed. The
committed ones are flow-25's (67e030c).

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
