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

Clock tree
----------

The same database through the clock tree with the chain order and SRAM taps of commit
b5bee54, without setup repair (``PORGY_SETUP_REPAIR=0``), 8 threads:

.. code-block:: text

   CLOCK flops  24315 sinks  insertion min 649.2 mean 753.2 max 875.4  spread 226.2 ps
   CLOCK gates    314 sinks  insertion min 308.2 mean 655.2 max 741.1  spread 432.8 ps
   CLOCK srams     25 sinks  insertion min 716.1 mean 788.6 max 912.9  spread 196.7 ps
   [INFO RSZ-0046] Found 12457 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-6
     - flow-7
   * - flops' spread ps
     - 276
     - 226
   * - endpoints failing hold before repair
     - 20,312
     - 12,457
   * - cells added by the tree and hold repair
     - 25,497
     - 16,978
   * - worst hold after repair ps
     - -210
     - -238
   * - setup WNS after the tree ps (flow constraints)
     - -772
     - -380

Grouping the chains by clock took 8,000 endpoints off the hold list. The worst hold
misses are now the moment macros' data inputs: the SRAMs still come out 35 ps after the
flops' mean, and their write-data flops sit early in the tree, so those inputs need over
200 ps of delay on 768 bits, which repair gave up on. The tree also costs setup: -31 ps
at placement became -380 ps once the spread and the clock's derates came in.

The SRAM clocks need a branch of their own whose delay the tree builder balances against
the flops that feed them, and the spread between gated and free branches has to come
down before setup and hold repair after the tree can close.

A trial on this placement chose each SRAM's tap by measured arrival instead: the buffer
output within 60 um whose arrival lay nearest 40 ps ahead of the flops within 50 um. The
taps hit their targets within 5 ps, but the macros then came out 102 ps after the flops
on average (up to 1,017 ps), because the stub to each macro loads an upper-level net of
the tree. A buffer beside each macro, driven from such a tap, is the next step; the trial
script was not committed.

Global route
------------

No overflow, with M2 at 32% and M3 at 30% of their resources (flow-6: 34% and 30%). The
detailed router was not started: flow-6's first pass left 42,191 violations at a similar
global-route picture, so the next run needs the cluster spreading first.
