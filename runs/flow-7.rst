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

The solver, which this run did not touch, held most of these groups.

Setup repair
------------

The flow's ``repair_timing -setup`` then ran to its end in 45 minutes (1,500 iterations,
2,038 resized cells, 102 buffers, 18 clones), from -79 ps to -31 ps on the flow's
constraints, and detailed placement legalized the result. Our own timing of that
database (``func``, SS, placement parasitics, ideal clock, 5% derates and 25 ps of
uncertainty):

.. list-table::
   :header-rows: 1

   * - Figure
     - After repair
   * - WNS ps
     - -31.1 (target -42)
   * - TNS ns
     - -3.56
   * - failing endpoints
     - 291
   * - SLVT share
     - 4.48% of 118,510 cells
   * - SRAM reserve
     - all 21 macros keep 42 ps: inputs 399 ps and more, outputs 224 ps and more

.. code-block:: text

   -31.1   17 u_apply.second_group -> u_apply.lproduct_sum
   -30.8    6 u_apply.channel_sum -> u_apply.out_data
   -29.6   10 u_apply.second_sum -> u_apply.horizontal
   -29.1   19 u_apply.select_bin -> u_apply.select_delta
   -28.9   21 u_moments.moment_rdata -> u_moments.write_word
   -28.8   33 u_rowinterp.vtwo -> u_rowinterp.vproduct_sum

The placement is within 5% of the period in ``func`` at SS. The apply's luma and channel
sums, the accumulator's add-and-forward and the row interpolator's products are the
closest; the clock tree, with its present spread, will move these figures, which is the
next run's subject. The SRAM figures are estimates with ideal clocks, since the macro
models are abstract.
