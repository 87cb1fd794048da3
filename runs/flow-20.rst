flow-20
=======

flow-19's placement taken through the tree step again with the macro split on
(``PORGY_MACRO_SPLIT = 1``, commit 2d15a58), then global and detailed routing, the ECO and
the finish. Synthesis, floorplan and placement are flow-19's (flow inputs of b920382, which
the split does not touch); ``make route NUM_CORES=14``, ``make eco NUM_CORES=6``,
``make finish`` and ``make views NUM_CORES=4`` built the block. Before the full sign-off,
``signoff run --only clocks,electrical`` on the finished database gave the clock-slew
figures below.

Change against flow-19
----------------------

- Tree step: a cluster of gate clones or free-running flops that fits the size and span
  but has a macro inside its span is split at that macro, so that no leaf net has to be
  routed round one (flow-19's open check was a free-running leaf net routed round the
  row-0 register-file macro, 79.8 ps of clock slew at TT).

Stages
------

.. code-block:: text

   [INFO FLW-0881] Cloned 271 of 317 clock gates into 1797 more, clusters of at most 20 registers within 20 um.
   [INFO FLW-0882] Put 6611 free-running flops behind 628 cluster buffers; 23 clusters of gates and free-running flops were split at a macro.
   CLOCK flops           26892 sinks  insertion min  393.6 mean  447.4 max  561.3  spread  167.7 ps
   [INFO RSZ-0046] Found 4584 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4380 hold buffers.          (tree step, 19 min 59 s; setup -32.6, hold +14.4)
   [INFO RSZ-0034] Found 1200 slew violations.          (global route, 25% inside the limit)
   [INFO RSZ-0038] Inserted 1152 buffers in 591 nets.
   [INFO RSZ-0032] Inserted 395 hold buffers.
   [INFO FLW-0009] Clock clk slack -17.921               (global route, 37 min 48 s, no overflow)
   [INFO DRT-0199]   Number of violations = 29208.      (then 2723, 1254, 12, 2, 2, 0)
   Elapsed time: 42:22.42[h:]min:sec. ... Peak memory: 48239664KB.

flow-19 (same placement, no split): 1,779 gate clones, 623 cluster buffers, spread
156.9 ps, 313 hold buffers after the tree (its repair stopped early with RSZ-0064) and
539 after global routing; detailed routing 38 min 54 s. The split changes 23 clusters, and
the tree builder then gives a different tree throughout; this time the hold repair after
the tree ran to the end, with 4,380 buffers, and global routing needed only 395 more.

ECO
---

.. code-block:: text

   [INFO FLW-0901] Before the ECO, slow: setup WNS -15.8 ps TNS -0.2 ns, hold WNS 21.6 ps TNS 0.0 ns.
   [INFO FLW-0901] Before the ECO, fast: setup WNS 95.3 ps TNS 0.0 ns, hold WNS -1.6 ps TNS -0.0 ns.
   [INFO FLW-0902] Before the ECO: 35 setup and 2 hold endpoints, 0 slew and 0 capacitance violations, 694 register clock pins over 60 ps.
   [INFO RSZ-0051] Resized 316 instances: 0 up, 0 up match, 0 down, 316 VT
   [INFO FLW-0926] 1 registers short of setup changed to a faster flavour.
   [INFO FLW-0930] 0 drivers of 0 pins over the slew limit changed to a faster flavour.
   [INFO FLW-0925] 19 cells on hold paths changed to a slower flavour.
   [INFO FLW-0924] 336 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, slow: setup WNS 6.1 ps TNS 0.0 ns, hold WNS 21.6 ps TNS 0.0 ns.
   [INFO FLW-0901] After the ECO, fast: setup WNS 95.3 ps TNS 0.0 ns, hold WNS 4.0 ps TNS 0.0 ns.

(The ECO counts clock pins over 60 ps at SS; sign-off's limit is at TT.)

Clock slew at TT
----------------

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 896 s
   FAIL  clocks       20 of 21 items passed, 2368 s
           fail pending/*: nothing fails under the pending row porgy:clocks: remove the row

This early ``signoff run --only clocks,electrical`` still had flow-19's pending row; the
only failing item was that row, since nothing failed under it: no register clock pin is
over 60 ps at TT (worst 53.9 ps at ``u_apply.column1[573]``, flow-19: 79.8 ps). The row
was removed and the views committed (8c24e5f) before the full run.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` from a clean checkout of 8c24e5f:

.. code-block:: text

   SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share: 6.94% of 137210 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)
   PASS four_state: rtl
   PASS scan_flush: 16 chains, 0 failures
   PASS mbist_cycles: 5142 cycles (limit 20000)
   PASS bist_copies: 177 select, 312 pattern and 312 expected flops in 21 wrappers, 696 above one of each
   Floorplan check: 101 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Sign-off
     - flow-19 (b3dd20a)
     - flow-20 (8c24e5f)
   * - verdict
     - SIGNOFF OPEN (clocks)
     - SIGNOFF PASS
   * - setup, SS
     - +2.7 ps
     - +6.1 ps
   * - hold, SS and FF
     - +13.3 ps at SS, +2.3 ps at FF
     - +11.4 ps at SS, +3.1 ps at FF
   * - slew over 320 ps at SS
     - none (worst 315.6 ps)
     - none (worst 313.0 ps)
   * - port registers outside the window
     - none (worst 35.0 ps of 42.1)
     - none (worst 31.7 ps of 42.1, ``u_egress.count[1]``)
   * - clock pins over 60 ps at TT
     - 5 (worst 79.8 ps)
     - none (worst 53.9 ps)
   * - mean insertion SS / TT / FF, clock skew
     - 377.2 / 283.3 / 229.7 ps, 160.1 ps
     - 377.9 / 283.5 / 229.6 ps, 160.7 ps
   * - routing rule hits, deck DRC, LVS
     - none, clean, clean
     - none, clean, clean
   * - IR drop, VDD and VSS
     - 1.93% (13.5 mV), 1.50%
     - 2.04% (14.3 mV), 1.46%
   * - power on the workload (TT)
     - 199.2 mW
     - 199.7 mW
   * - placed cells, utilization, wire
     - 137,329, 58.9%, 989,726 um
     - 137,210, 58.9%, 989,595 um

The split removed the one open check of flow-19. Its cost is in the hold buffers: 4,775
in all (4,380 after the tree, 395 after global routing) against flow-19's 852, with the
same utilization after routing. The worst VDD drop moved to the SRAM clock buffer at the
row-0 macro (295.9, 32.7 um), 0.8 mV above flow-19's.
