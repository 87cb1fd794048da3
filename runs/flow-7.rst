flow-7: placement after the RTL timing fixes
============================================

The RTL of commit c129bd4: the accumulator, position generator, sampler, apply and row
interpolator reworked for their placed paths (commit 39a6d77), and synthesis mapped
without ABC's final downsizing. The solver is unchanged. Four threads.

Synthesis gave 122,215 cells (38,800 um2, 3% more area than flow-6's netlist) and
24,315 flops, 2,066 more than flow-6 from the per-lane copies of selects. The die grew to
390.96 x 195.48 um at the same 54%. The chains held 1,519 and 1,520 flops, and
``repair_design`` took 459 seconds.

Our own timing of the resized placement, ``func`` at SS, placement parasitics, ideal
clock, before ``repair_timing`` (as flow-6 was measured):

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-6
     - flow-7
   * - WNS ps
     - -646
     - -324
   * - TNS ns
     - -684
     - -149
   * - failing endpoints
     - 3,966
     - 1,822
   * - SLVT share
     - 5.40%
     - 3.13%

The worst groups now:

.. code-block:: text

   -323.6   16 u_sampler.u_warp.position -> u_sampler.outside_samples
   -309.3    7 (unnamed flop) -> u_sampler.ref_rows_ready
   -302.5    8 (unnamed flop) -> u_fetch.outstanding
   -289.9   26 u_solver.u_mac.held_factor -> u_solver.u_divider.remainder
   -280.9   64 u_sampler.u_warp.at_first -> u_sampler.u_warp.increment
   -249.7    1 u_ingress.line_start -> u_ingress.ready_q
   -228.5   41 u_solver.u_mac.use_addend_p -> u_solver.u_mac.total_q
   -211.9    1 u_reset_sync.reset_n_sync -> mem_rready
   -209.4  138 u_moments.moment_rvalid -> u_solver.moment_q

The solver, which this run did not touch, holds most of the remaining groups. The
sampler's window compare and the fetch's response bookkeeping come next, and the
``mem_rready`` and ``mem_arvalid`` outputs miss their 35% budget through the reset gate
on their path. The flow's ``repair_timing -setup`` was left running on this placement.
