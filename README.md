# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Floorplan and placement by unit](doc/layout.png)

The picture shows the legal detailed placement of run flow-4: macros in dark grey, flops and
the cells that kept a unit's name coloured by unit, and the cells that synthesis renamed
in light grey.

## Targets and results

The block is not signed off. Figures name the run that made them; runs are listed in
`runs/runs.rst`. Bench figures come from the bench at commit 97aa7cd.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Apply throughput | at most 2 cycles a pixel | 2.000 | bench workload |
| Stats throughput | 2 to 4 cycles a sample pair (`STATS_CYCLES` = 3) | 3.045 | bench workload |
| Pixel latency | constant, at most 18 cycles | 16 | every bench run |
| Memory BIST | at most 4 controllers, 20,000 cycles | 4 controllers, 5,136 cycles | bench mbist |
| Size | about 50,000 cells | 121,255 cells at synthesis | synth-5 |
| Outline | 2:1, 54% starting utilization | 384.48 x 192.24 um, 54.1% | flow-3 |
| Scan | 16 chains within 10% | 16 chains of 1,341 to 1,342 flops | flow-3 |
| SLVT share | at most 28% | 6.68% at detailed placement | flow-4 |
| Setup at SS, `func` | WNS no worse than -42 ps at placement | -928 ps before repair | flow-4 |
| SRAM reserve | 42 ps on every functional macro path | not measured on a repaired placement | none |
| Hold, routing, DRC, LVS, IR (3%) | clean, 3% per rail | not run yet | none |

## Status

The RTL is complete at full size: every unit, all 21 macros behind BIST-muxed wrappers,
four March C- controllers, and `STATS_CYCLES` set to 3. The self-checking bench passes
all 12 runs against the bit-accurate model, mutants pass their bars, the four-state run
passes, and the flow reaches placement on the planned floorplan. `signoff run --early`
passes on the placed database.

Open, with the work that each needs:

- Size: 120,683 cells against the planned 50,000. The largest units were reworked once;
  the remaining bulk is the arithmetic that the plan's formulas need at the stated rates.
- Placed timing: -928 ps before repair in flow-4, on the netlist from before the timing
  fixes to six units that flow-3 called for. The worst paths by unit are in the records of
  flow-3 and flow-4; the next placement, of the current RTL, has not run yet.
- Not run: clock tree, routing, GDS, hold, power, IR, DRC, LVS and the full sign-off, and
  the SRAM reserve on a repaired placement. The RTL is not frozen.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. It also needs OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang reader, Verilator 5, Icarus Verilog, KLayout and
Python 3. `.ci/run` installs the Debian packages it needs.

## Test command

```
make ci
```

It runs `signoff run signoff/porgy.toml --only lock,design,bench,mutants`, the flow
through global placement with the flow's own constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan check with its failing
case. `make flow` builds through placement, `make checks` runs the project's own
checks, and `make checks-selftest` shows each of them failing on a bad input.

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
