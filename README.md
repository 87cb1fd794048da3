# Porgy-CSM

Porgy is the camera-switch color and exposure matcher of a phone ISP. During a zoom
transition it measures how the shown camera's colors differ from the other camera's,
fits a 3x4 affine color transform for each of 12x8 grid cells and 4 luma bins, and
applies that grid to the live 4K stream at one pixel per two cycles. It is one flat
ASAP7 block at 1.188 GHz with 21 SRAM macros, memory BIST and full scan.

![Placed layout](doc/layout.png)

## Targets and results

LAYOUT_TABLE

## Status

STATUS_TEXT

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang reader, Verilator 5,
Icarus Verilog, KLayout and Python 3. `.ci/run` installs the Debian packages it needs.

## Test command

```
make ci
```

It runs `signoff run signoff/porgy.toml --only lock,design,bench,mutants`, the flow
through global placement, the flow's own constraint and supply checks, `signoff run
--early` on the placed database, and the floorplan check with its failing case.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `porgy` is the top |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/`, `tests/` | the self-checking testbench, its vectors, unit benches, check inputs |
| `model/` | the bit-accurate Python reference model and the vector generator |
| `flow/` | ORFS configuration, constraints by mode, the team's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, design review, verification |
| `runs/` | the table of runs and the records of those that decided something |
