flow-9: the frozen RTL with the designed clock tree
===================================================

The RTL of commit a11ca27 (the freeze, with the solver's rework), from synthesis through
placement, the clock tree and global routing. Four threads.

Placement
---------

Synthesis gave 121,366 cells and 25,081 flops, stitched into 16 chains of 1,567 and
1,568. After the flow's setup repair and detailed placement, the flow's own report gave
WNS -25.2 ps and TNS -2.37 ns (flow-7: -31.1 ps with our own timing in ``func``). At this
placement the SLVT share was 3.84% of 117,714 cells and every SRAM kept its 42 ps
reserve (inputs 394 ps and more, outputs 240 ps and more, ideal clocks; estimates).

Clock tree
----------

Two steps now follow the tree builder in ``flow/scripts/cts_post.tcl``:

- ``gate_balance.tcl``: every top-level clock gate whose registers lead the free-running
  registers by more than half a buffer stage gets BUFx12 stages ahead of its clock pin,
  one for each 25 ps of lead. 59 gates got 1 to 5 stages; the largest leads were the row
  interpolator's unit gate (1,677 registers 132 ps early), the moments' datapath gate
  (2,145, 113 ps) and the solver's (2,609, 81 ps).
- ``sram_clock.tcl``: each SRAM clock comes through two buffers, one beside a tree net
  whose arrival fits and one outside the macro's halo beside its clock pin, so that the
  macro pin and the stub stay off the tree. The tap and the buffer size are chosen from
  measured arrivals against the flops within four cells of the macro's pins, aiming at
  55 ps of lead at SS and 30 ps at FF (the fakeram's 50 ps hold binds at FF).

.. code-block:: text

   CLOCK flops       25081 sinks  insertion min  704.7 mean  768.0 max  862.6  spread  157.9 ps
   CLOCK gates         317 sinks  insertion min  426.4 mean  667.5 max  745.6  spread  319.2 ps
   CLOCK srams          25 sinks  insertion min  695.4 mean  713.5 max  723.5  spread   28.1 ps
   SRAM lead over their flops at SS: min 47.3 mean 54.5 max 62.2 ps
   SRAM lead over their flops at FF: min 15.1 mean 24.7 max 30.0 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints, placement parasitics)
     - flow-7
     - flow-9
   * - flops' spread ps
     - 226
     - 158
   * - SRAMs against their flops
     - 35 ps late on average
     - 47 to 62 ps early at SS, 15 to 30 at FF
   * - setup WNS after the tree, before repair ps
     - -380
     - -170
   * - setup WNS after repair ps
     - not repaired
     - -91.0 (TNS -31.7 ns)
   * - endpoints failing hold before repair
     - 12,457
     - 12,818
   * - worst hold after repair ps
     - -238
     - -96.8

Setup repair resized 2,055 cells and added 162 buffers in 1,400 iterations. Hold repair
added 898 buffers (2.6% of the area) and stopped with misses left (RSZ-0064), the worst a
scan input of the apply (``u_apply.column1[33]``, -96.8 ps). The SRAM inputs launched by
the wrappers' ``bist_select_q`` registers fail setup in the flow's constraints with the
early macro clock (up to -225 ps in the first trial of this tree); the sign-off's modes
hold those registers constant, and the flow's constraints still time them. The step took
42 minutes.

Global route
------------

No overflow after 15 extra iterations, with M2 at 41% and M3 at 38% of their reduced
resources; 1,164,692 um of wire, 139,915 nets. With global-route parasitics the flow's
slack is -306.8 ps (TNS -92.6 ns). The worst paths:

.. code-block:: text

   -306.8  u_moments.in_bin_q[0] -> u_moments.g_keep[4].keep_write_copy  (six such)
   -234.0  -> u_sampler.g_ref[2].u_ref.u_macro/wd_in[40]  (reference bank write data)

The first starts at an SDFHx1 whose QN drives 37.9 fF with a 489 ps slew, passes a
NOR3x1 driving 19.6 fF (316 ps), and ends at a register clocked 132 ps before the
launching one. Global routing adds wire that placement's estimates did not see, and the
flow repairs no slew or load after it (``SKIP_INCREMENTAL_REPAIR``, set when that repair
took 50 minutes). A repair of slew and load after global routing, and the capture
registers' early clock, are the next run's subjects.
