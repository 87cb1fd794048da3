flow-6: first full pass
=======================

The RTL of commit be4aa6e with the scan enable tree, from synthesis to GDS, 8 threads
from detailed placement on. This run is the first full pass: placement and the clock
tree left setup unrepaired (``PORGY_SETUP_REPAIR=0``), so that routing and sign-off
could run the same day. Hold was repaired after the tree.

Placement
---------

Synthesis gave 22,249 flops (the BIST wrappers now keep their own registers). The chains
held 1,390 and 1,391 flops. ``scan_en`` got 806 leaf and 53 branch buffers, and
``repair_design`` then took 305 seconds, against 57 minutes and more in flow-5.

.. code-block:: text

   [INFO RSZ-0034] Found 1107 slew violations.
   [INFO RSZ-0036] Found 75 capacitance violations.
   [INFO RSZ-0038] Inserted 2788 buffers in 1108 nets.
   Took 305 seconds: repair_design -verbose

Our own timing of the resized placement in ``func`` at SS (placement parasitics, ideal
clock) gave WNS -646 ps and TNS -684 ns over 3,966 endpoints. The worst groups were the
accumulator's issue select into its multipliers (-646 ps), its add-and-forward select
(-483 ps), the position generators' step select (-427 ps), the solver's MAC operand
selects (-425 ps) and the apply's transform products (-417 ps). The SLVT share was
5.40% of 118,833 cells, and every SRAM kept its 42 ps reserve at placement (input paths
390 ps and more, output paths 263 ps and more; estimates with ideal clocks).

A trial of the flow's ``repair_timing -setup`` on this placement moved about 40 paths a
minute from -449 ps (flow constraints) and had reached -287 ps after 440 iterations; it
was stopped.

Clock tree
----------

.. code-block:: text

   CLOCK flops  22249 sinks  insertion min 682.7 mean 822.2 max 958.7  spread 276.0 ps
   CLOCK gates    306 sinks  insertion min 299.8 mean 726.6 max 817.0  spread 517.2 ps
   CLOCK srams     25 sinks  insertion min 808.9 mean 860.0 max 908.9  spread 100.0 ps
   [INFO RSZ-0046] Found 20312 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 25497 hold buffers.

The tree builder padded the free branches with delay buffers to meet the clock gates'
branches, and still left the flops spread over 276 ps. Hold repair stopped at its cap
of 20% new cells. Our own timing of the tree's database, ``func``, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS ps
     - Setup failing endpoints
     - Hold WNS ps
     - Hold failing endpoints
   * - SS
     - -772
     - 5,831
     - -210
     - 4,142
   * - FF
     - -26
     - 5
     - -160
     - 6,559

Most hold misses are on scan inputs, between neighbouring flops of a chain that hang on
different branches. The moment macros' data inputs missed hold by 143 ps at FF: the SRAMs,
tapped at their leaf buffer's input, came out 38 ps after the flops on average. Commit
b5bee54 groups each chain's flops by clock within every step of its strip (hops between
clocks fell from 14,065 to 2,109 of 21,964), taps the SRAM clocks one level higher, and
lets hold repair add up to 40% buffers.

Global route
------------

No overflow after the extra iterations; 1,156,120 um of wire on M2 to M7, usage 34% on
M2 and 30% on M3.

Detailed route
--------------

The router's first pass took 1 hour 50 minutes on 8 threads and peaked at 44 GB, which
needed a swap file on this 48 GB machine. It left 42,191 violations, most of them on M2:

.. code-block:: text

   Viol/Layer      M1     M2     M3     M4     M5     M6     M7
   EOL              0   1919    423    168     16     14      0
   Metal Spacing  247   1057   2380    229    207    154      6
   Recheck         46   8520   5516   1133    155     51      3
   Short            0   4154   1115    210    136    159      7
   eolKeepOut       0  10974   1466    749     78     51      3

The second pass covered 10% of the die in 25 minutes, so the run was stopped: it would
not have finished within the day. No GDS, DRC, LVS, IR or power figure comes from this
run, and the full sign-off has not run.

Global route had seen M2 at 34% and no overflow, so the misses come from pin access in
the densest cell clusters, which the hold buffers made denser (149,653 cells against
124,156 before the tree). The next pass needs fewer hold buffers (the chain order and
SRAM taps of b5bee54), spreading of the dense clusters (cell padding or a lower placement
density), and a check of the router at global route before committing to it.
