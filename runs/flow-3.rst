flow-3: placement of the reworked netlist
=========================================

The netlist of commit 7d3528f (apply, row interpolator, solver, sampler and fetch
reworked for area, ``STATS_CYCLES = 3``) through floorplan, global placement,
``repair_design`` and detailed placement. Detailed placement stopped on its legality
check, so the flow's timing repair never ran. The timing below is our own OpenSTA run on
the detailed placement that the failed step wrote (``func``, slow corner, placement
parasitics, ideal clock).

.. code-block:: text

   synthesis        120,683 cells (8,182 buffers), 21,457 flops, 7.5 minutes
   floorplan        die 384.48 x 192.24 um, core 382.32 x 190.08 um, 54.09%
   repair_design    4,843 buffers in 1,340 nets, 3,029 s
   detailed place   [WARNING DPL-0004] Placed in rows check failed (1248).
                    PHY_EDGE_ROW_0_3_Left_4531 ...
                    [ERROR DPL-0033] detailed placement checks failed.
   timing           worst slack max -1056.9   tns max -1120152.6
   SLVT share       6.75% of 113,190 cells (global placement)

Failing endpoints among the worst 3,000, by unit, with the worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst
     - Worst path
   * - moments
     - 768
     - -1057
     - ``forward`` select through 690 bits of multiplexer and a 35-bit add into the write
       register
   * - sampler
     - 535
     - -796
     - position generator step register into the multiplier operand
   * - row interpolator
     - 202
     - -613
     - sequencer state into the vertical difference
   * - fetch
     - 495
     - -548
     - into the reference slot credit count
   * - apply
     - 610
     - -513
     - input valid into the column register enables
   * - solver
     - 295
     - -513
     - from ``u_apply.reset``: synthesis merged every unit's reset register into one
   * - egress, control, grid
     - 46
     - -435
     - from the same merged reset register

The legality failure came from the endcaps that the tapcell step put into the row
segments of the blocked gaps between macros (1,240 of them); the run before it, on a
larger die, had not reached detailed placement. The same run also showed macros on the
north and south edges 24 nm outside the smaller core, which the flow's own check caught
in CI, because ``place_macro`` moves a macro onto its 48 nm pin grid.

What followed:

- The floorplan now removes the row segments and endcaps inside blocked gaps before the
  power grid, and stands edge macros on the 48 nm grid inside the core (run flow-4).
- Each unit's reset register is kept, and the accumulator's two select registers are
  copied for each of its 22 groups of sums (commit 3bf78e8, not yet placed).
- Still open for the next run: the position generator's step path, the row
  interpolator's difference stage, the fetch's credit count and the apply's enable
  fan-out, which all need a stage split or register copies. The picture of this placement
  also shows the sampler's logic pulled west toward the fetch, away from its reference
  banks; a region for it is the next floorplan change to weigh.
