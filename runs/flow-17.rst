flow-17
=======

flow-16's four open classes, each fixed at the stage that made it, in one run from the
floorplan to sign-off. The flow inputs are those of commit 3bf74c2; ``make place
NUM_CORES=14``, ``make route NUM_CORES=14``, ``make eco NUM_CORES=6``, ``make finish``
and ``make views NUM_CORES=4`` built the block, the views were committed (the commit
after 3bf74c2), and ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` judged it from a
clean checkout of a0a9dda, whose flow inputs equal 3bf74c2's.

Changes against flow-16
-----------------------

- Scan stitch (placement): each scan port gets a BUFx2 beside its pin. After
  placement, 0 of 32 scan ports met a register directly (flow-16: 22).
- Floorplan: stacked macros stand 0.96 um apart, inside both halos. In flow-16 each
  macro's first read-data pin wire passed the macro stacked flush below it closer than
  M4's spacing.
- Scan reorder (tree step): each chain starts with the unit whose clock lies nearest
  10 ps before the mean and ends with the one nearest 10 ps after it, within 20 um of
  the stitched ends. flow-16 took the latest clock at each chain's end, and the last
  flop is a port register in ``func`` (its output reaches ``scan_out``); one of them,
  behind two gates, was 54.1 ps late against the 42.1 ps window.
- Global routing's repair works 15% inside the slew limits and 10% inside the load
  limits.

Stages
------

.. code-block:: text

   place:   worst slack max -38.8, tns max -4185.2 (placement parasitics), 14 min 57 s
   [INFO FLW-0890] Chain ends against the mean clock arrival of 446.4 ps (first/last flop, ps): -10/-5 -10/-1 -10/-5 -10/-10 -11/-3 -9/-4 -14/-3 -10/-3 -9/-9 -10/-9 -10/-14 -12/+4 -10/-2 -10/+14 -9/+10 -10/-3
   CLOCK flops           26892 sinks  insertion min  395.5 mean  446.5 max  552.5  spread  156.9 ps
   CLOCK two gates        5255 sinks  insertion min  418.8 mean  499.5 max  552.5  spread  133.6 ps
   SRAM lead over their flops at SS: min 47.7 mean 55.6 max 61.5 ps
   [INFO RSZ-0032] Inserted 313 hold buffers.
   tree step: worst slack max -22.9, min -12.9, 18 min 60 s
   [INFO RSZ-0034] Found 655 slew violations.          (global route, with the margins)
   [INFO RSZ-0038] Inserted 820 buffers in 462 nets.
   [INFO GRT-0018] Total wirelength: 1258726 um        (no overflow on any layer)
   [INFO RSZ-0032] Inserted 377 hold buffers.
   [INFO FLW-0009] Clock clk slack -17.566             (global route, 25 min 49 s)
   [INFO DRT-0199]   Number of violations = 29595.     (then 2572, 1142, 25, 0)
   Elapsed time: 35:05.30[h:]min:sec. ... Peak memory: 48382784KB.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-16
     - flow-17
   * - flops' clock spread at SS after the tree step
     - 162.9 ps
     - 156.9 ps
   * - hold buffers after the tree step, after global routing
     - 1,406, 342
     - 313, 377
   * - global route: overflow, wire, setup (flow estimate)
     - 0, 1,268,565 um, -31.9 ps
     - 0, 1,258,726 um, -17.6 ps
   * - detailed route
     - 3 violations, 41 min 45 s, 48.2 GB
     - 0 violations, 35 min 05 s, 48.4 GB

The three M4 spacing hits of flow-13 and flow-16 are gone with the gap between stacked
macros; the router ended clean on 14 threads.

ECO
---

.. code-block:: text

   [INFO FLW-0902] Before the ECO: 0 setup and 1 hold endpoints, 22 slew and 0 capacitance violations, 738 register clock pins over 60 ps.
   [INFO FLW-0930] 7 drivers of 22 pins over the slew limit changed to a faster flavour.
   [INFO FLW-0925] 10 cells on hold paths changed to a slower flavour.
   [INFO FLW-0924] 24 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, slow: setup WNS 9.1 ps TNS 0.0 ns, hold WNS 11.2 ps TNS 0.0 ns.
   [INFO FLW-0901] After the ECO, fast: setup WNS 78.1 ps TNS 0.0 ns, hold WNS -1.5 ps TNS -0.0 ns.
   [INFO FLW-0902] After the ECO: 0 setup and 1 hold endpoints, 1 slew and 0 capacitance violations, 738 register clock pins over 60 ps.

The hold endpoint left in the ECO's reading is ``scan_in[5]`` into
``u_apply.column0[632]`` at FF (-1.5 ps), through a hold buffer and the port buffer, both
already RVT; sign-off, which extracts on its own, reads it +18.3 ps at SS and the
block's worst FF hold elsewhere at +0.7 ps. The slew pin is ``_151063_/A2`` at 320.6 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN porgy (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share: 6.88% of 136881 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)

.. list-table::
   :header-rows: 1

   * - Sign-off
     - flow-16 (feee6cc)
     - flow-17 (a0a9dda)
   * - setup, SS
     - +2.8 ps
     - +9.1 ps
   * - hold, SS and FF
     - -3.0 ps at SS (one scan input), +0.9 ps at FF
     - +18.3 ps at SS, +0.7 ps at FF
   * - slew over 320 ps at SS
     - 16 pins (worst 360.6 ps)
     - 1 pin (320.6 ps)
   * - loads over the limit at FF
     - 1 (0.15 fF over)
     - none
   * - ports with no buffer
     - 6 scan ports
     - 1 (``scan_out[1]``)
   * - port registers outside the window
     - 1 (54.1 ps)
     - none (worst 34.2 ps of 42.1, ``u_egress.pix_credit``)
   * - clock pins over 60 ps at TT
     - none (worst 58.1 ps)
     - none (worst 53.6 ps)
   * - routing rule hits
     - 3
     - none
   * - IR drop, VDD
     - 1.95% (13.7 mV)
     - 1.93% (13.5 mV)
   * - power on the workload (TT)
     - 199.8 mW
     - 199.2 mW
   * - placed cells, utilization, wire
     - 136,784, 58.8%, 994,753 um
     - 136,881, 58.8%, 988,866 um

Mean insertion delay 376.8 ps at SS, 282.7 at TT, 229.1 at FF; clock skew in sign-off
155.3 ps. The project's own checks on the same database are listed in the run table.

Open, with its cause
--------------------

``scan_out[1]`` has no buffer. The stitch in placement buffered it, and the database
after placement shows all 32 scan ports buffered; after the tree step all three
``scan_out_buffer`` cells checked (chains 0 to 2) are gone and ``scan_out[1]`` hangs on
its last register's output net. The scan reorder finds the net that leads to each
chain's end by following buffers back from ``scan_out`` until it meets a net that the
old last register drives through buffers, and the port buffer's own output is such a
net, so the reorder moves the port itself and then removes the port buffer as driving
nothing. Where the new last register stood over 30 um from the port, a link buffer took
its place (15 chains); for ``scan_out[1]`` it did not. The fix is in the reorder's trace
(stop at the old last register's own output net), with the port buffers kept from any
repair; it needs a tree step and a route, so it waits for the next run.

The slew pin is 0.6 ps over at SS only; its driver is beyond what a flavour change can
speed up, and a resize needs a detailed route.
