synth-1: first synthesis of the full design
===========================================

The first ORFS synthesis of the complete RTL, at ``STATS_CYCLES = 2``, flat, mapped at
the slow corner with LVT, RVT and SLVT allowed. It ran on the working tree while the
stats back was still being finished, so no commit holds exactly its RTL; the nearest is
the commit that added moments, solver and grid.

.. code-block:: text

   cells 169,368   flops 24,997 (DFFHQNx1 LVT)   ICGs 295   macros 21
   by Vt: RVT 127,851   LVT 26,950   SLVT 14,546 (8.6%)

The plan estimated about 50,000 cells. Flops alone are half of that, and the register
counts by unit explain most of the difference.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Generic cells (Yosys, unmapped)
   * - apply
     - 7,101
     - 57,300
   * - solver
     - 3,616
     - 27,700
   * - sampler (with a position generator)
     - 3,363
     - 24,300
   * - row interpolator
     - 2,331
     - 25,000
   * - fetch (with a position generator)
     - 3,137
     - 18,000
   * - moments
     - 2,259
     - 14,500
   * - grid
     - 1,269
     - 4,400
   * - egress
     - 891
     - 2,500

Two decisions followed.

- ``STATS_CYCLES``: four would come nearest the planned size, but the workload run then
  measured 4.053 cycles a pair, a 7.09 ms stats frame, outside the accepted range. Three
  measured 3.045 (5.3 ms), so it was set to 3.
- The four largest units went back for area and timing work (apply, row interpolator,
  solver, sampler and fetch), keeping their behaviour bit-exact with the model.

The netlist of this run was not placed: the design as Yosys reads it failed every bench
run after the first grid swap (found by the mutant check with no mutant on). A variable
part-select on the left of the solver's filter write was dropped by Yosys's slang reader;
the write is now decoded per coefficient.
