flow-19
=======

flow-18 run again on main after its build was lost, from synthesis to sign-off, with global
routing's repair working 25% inside the slew limit (flow-18: 15%). The flow inputs are
those of commit b920382; ``make place NUM_CORES=14``, ``make global_route
NUM_CORES=14``, ``make route NUM_CORES=14``, ``make eco NUM_CORES=6``, ``make finish`` and
``make views NUM_CORES=4`` built the block, the views were committed (b3dd20a), and
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` judged it from a clean checkout of
b3dd20a, whose flow inputs equal b920382's. Before that, ``signoff run --only
clocks,electrical`` on the same database gave the clock-slew figures below.

Changes against flow-17
-----------------------

- Scan reorder (tree step): each chain's end is traced from ``scan_out`` through the pass
  cells that drive nothing else to the old last flop's own output net, so the port and
  its buffer stay (the flow-18 correction).
- Global routing's repair works 25% inside the slew limits (flow-17 and flow-18: 15%).

Stages
------

Synthesis, floorplan and placement repeat flow-17 exactly (worst slack -38.8 ps, tns
-4185.2 ns at placement); the tree step repeats its figures too, and now removes one
buffer instead of the port buffers.

.. code-block:: text

   [INFO FLW-0898] Moved 18659 scan inputs and port links to their new predecessors, buffered 134 links (47 of them shorter than 30 um, from predecessors with under 50.0 ps of setup slack) and removed 1 buffers.
   CLOCK flops           26892 sinks  insertion min  395.5 mean  446.5 max  552.5  spread  156.9 ps
   [INFO RSZ-0032] Inserted 313 hold buffers.          (tree step, 19 min 21 s; setup -22.9, hold -12.9)
   [INFO RSZ-0034] Found 1169 slew violations.         (global route, 25% inside the limit)
   [INFO RSZ-0038] Inserted 1083 buffers in 558 nets.
   [INFO RSZ-0032] Inserted 539 hold buffers.
   [INFO FLW-0009] Clock clk slack -15.486              (global route, 36 min 25 s, no overflow)
   [INFO DRT-0199]   Number of violations = 29994.     (then 2633, 1099, 28, 2, 2, 0)
   Elapsed time: 38:54.45[h:]min:sec. ... Peak memory: 48845968KB.

After the tree step all 32 scan ports meet a buffer: the 16 ``scan_out`` ports their
port buffer, and the ``scan_in`` ports their port buffer or a hold buffer ahead of it.

ECO
---

.. code-block:: text

   [INFO FLW-0902] Before the ECO: 0 setup and 2 hold endpoints, 6 slew and 0 capacitance violations, 708 register clock pins over 60 ps.
   [INFO FLW-0930] 3 drivers of 6 pins over the slew limit changed to a faster flavour.
   [INFO FLW-0925] 19 cells on hold paths changed to a slower flavour.
   [INFO FLW-0924] 27 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, slow: setup WNS 2.7 ps TNS 0.0 ns, hold WNS 5.4 ps TNS 0.0 ns.
   [INFO FLW-0901] After the ECO, fast: setup WNS 80.1 ps TNS 0.0 ns, hold WNS 1.9 ps TNS 0.0 ns.
   [INFO FLW-0902] After the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations, 708 register clock pins over 60 ps.

(The ECO counts clock pins over 60 ps at SS; sign-off's limit is at TT.)

Clock slew at TT
----------------

.. code-block:: text

   FAIL  clocks       16 of 20 items passed, 2137 s
           fail slew/func/TT: 79.779 ps (at most 60), u_apply.g_row[0].u_row.g_group[0].bist_select_q$_DFF_P_/CLK; 5 of 26892 pins over

flow-18 missed the same way (81.7 ps at the same pin). Read from sign-off's own TT
extraction with OpenSTA: the five pins are the five flops of the free-running cluster net
``free_clock_376`` (one BUFx4, 12 flops of the apply wrappers' test registers) that stand
east of the row-0 register-file macro (x 285.8 to 294.2 um, y 1.1 to 34.7 um); its
seven flops west of the macro read 49 to 54 ps. The router took the leaf net north round
the macro's top on M4 and back down 28 um of M3 on its east side (51.7 um of M3 in all);
one segment is 885 ohm, and the five east flops lie 2.4 to 2.5 kohm from the buffer
against 0.14 to 0.55 kohm for the west ones. The tree's M5 floor applies above the leaves
only. The cluster buffers are made in the tree step by location alone, so a cluster can
straddle a macro; the fix is to keep each cluster on one side of every macro, which needs a
new tree step and route.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN porgy (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share: 6.81% of 137329 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)
   PASS four_state: rtl
   PASS scan_flush: 16 chains, 0 failures
   PASS mbist_cycles: 5142 cycles (limit 20000)
   Floorplan check: 101 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Sign-off
     - flow-17 (a0a9dda)
     - flow-19 (b3dd20a)
   * - setup, SS
     - +9.1 ps
     - +2.7 ps
   * - hold, SS and FF
     - +18.3 ps at SS, +0.7 ps at FF
     - +13.3 ps at SS, +2.3 ps at FF
   * - slew over 320 ps at SS
     - 1 pin (320.6 ps)
     - none (worst 315.6 ps)
   * - ports with no buffer
     - 1 (``scan_out[1]``)
     - none
   * - port registers outside the window
     - none (worst 34.2 ps of 42.1)
     - none (worst 35.0 ps of 42.1, ``u_egress.pix_credit``)
   * - clock pins over 60 ps at TT
     - none (worst 53.6 ps)
     - 5 (worst 79.8 ps, one cluster net, see above)
   * - routing rule hits, deck DRC, LVS
     - none, clean, clean
     - none, clean, clean
   * - IR drop, VDD and VSS
     - 1.93% (13.5 mV), 1.51%
     - 1.93% (13.5 mV), 1.50%
   * - power on the workload (TT)
     - 199.2 mW
     - 199.2 mW
   * - placed cells, utilization, wire
     - 136,881, 58.8%, 988,866 um
     - 137,329, 58.9%, 989,726 um

Mean insertion delay 377.2 ps at SS, 283.3 at TT, 229.7 at FF; clock skew in sign-off
160.1 ps. electrical, the one open check of flow-17, passes: the reorder correction keeps
every port buffer, and global routing's wider slew margin with the flavour ECO leaves no
slew pin.

Trial at the tree step: no cluster across a macro
-------------------------------------------------

The clustering of the gate clones and free-running flops was changed to split a cluster
that is small and compact but spans a macro, at that macro, and the tree step was run on
flow-19's placed database (build of its own, 4 threads). It split 23 clusters (1,797 gate
clones and 628 cluster buffers, against 1,779 and 623). The tree came out different
throughout, as small changes ahead of the tree builder do here:

.. code-block:: text

   CLOCK flops           26892 sinks  insertion min  393.6 mean  447.4 max  561.3  spread  167.7 ps
   [INFO RSZ-0046] Found 4584 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4380 hold buffers.       (flow-19: 4853 endpoints, 313 buffers, then RSZ-0064)
   tree step: worst slack max -32.6, min +14.4         (flow-19: -22.9, -12.9)

flow-19's hold repair after the tree stopped early (RSZ-0064: unable to repair all hold
checks within margin) after 313 buffers and left the rest to global routing; the trial's
repair ran to the end with 4,380. Whether the split removes the clock-slew miss shows only
after detailed routing, which this session had no room for. The split is committed behind
``PORGY_MACRO_SPLIT`` (flow/route.mk), set to 0, so the flow builds flow-19's tree; the
next run sets it to 1 and takes the tree from there.
