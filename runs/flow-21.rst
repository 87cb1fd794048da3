flow-21
=======

flow-21 is the first build of the whole block by one ``make signoff`` from a clean
checkout, with an empty build folder. It was needed because release 1.0 could not be
rebuilt that way: the detailed router was killed for lack of memory at 49.0 GB on a
machine of 48 GiB (release 1.0 record, section Clean rebuild). flow-21 changes only what
the router's memory needs, and pins the thread count of every stage.

Where the router's memory goes
------------------------------

Each trial below read flow-20's global-route database and ran the router's first pass,
with the flow's arguments, until a tenth or a fifth of the way through. The router gives
its workers to the threads in batches and keeps a batch's workers until the whole batch
has been routed, so its memory follows the batch, not the thread count. Halving the
threads, or limiting the allocator to two arenas, left it where it was.

.. code-block:: text

   14 threads                        Completing 10% ... elapsed time = 00:01:07, memory = 17835.25 (MB).
                                     Completing 20% ... elapsed time = 00:02:25, memory = 33131.15 (MB).
   7 threads                         Completing 10% ... elapsed time = 00:02:12, memory = 16789.50 (MB).
   14 threads, MALLOC_ARENA_MAX=2    Completing 10% ... elapsed time = 00:05:19, memory = 18147.45 (MB).

The router's region query holds 5,638,152 shapes on V1, 3,424,362 on M1, 1,001,952 on V8
and 375,732 on V7. All of V7 and V8 and 5,226,812 of the V1 shapes are the supply grid.
The V1 shapes are the cuts between the M1 and M2 rails: the rails overlap along their
whole length, and the default array puts a cut every 0.036 um (3,995 arrays of up to 577
cuts). Every worker loads and checks the cuts in its window. Removing those arrays from
the trial database took a third off the router's memory:

.. code-block:: text

   rail cuts removed     [INFO DRT-0033] V1 shape region query size = 411340.
                         Completing 10% ... elapsed time = 00:00:59, memory = 12438.11 (MB).
                         Completing 20% ... elapsed time = 00:02:08, memory = 21667.25 (MB).

Fix
---

The grid now connects the rails with one V1 cut every 0.54 um (``-cut_pitch`` on the M1
to M2 connection), which leaves 0.35 million rail cuts. No cell pin is more than 0.27 um
of rail from a cut, so the rails' share of the drop stays negligible. Rebuilt with the new
grid script on flow-20's global-route database, everything else in the grid was unchanged
(the same shape counts on every other layer), and the router's first pass gave exactly
flow-20's violations in less memory and time:

.. list-table::
   :header-rows: 1

   * - First router pass, flow-20's global route, 14 threads
     - flow-20 grid
     - V1 every 0.54 um
   * - V1 shapes in the region query
     - 5,638,152
     - 762,277
   * - memory at 20%
     - 33,131 MB
     - 22,517 MB
   * - violations after the pass
     - 29,208
     - 29,208
   * - elapsed, peak (DRT-0267)
     - 15 min 34 s, 47,109 MB
     - 14 min 13 s, 34,682 MB

Every stage now runs on a fixed thread count whatever ``NUM_CORES`` says: 14 up to the
router, 6 for the ECO, 8 for the final report and GDS, 4 for the hand-off views. These
are the counts that flow-20 ran on.

The run
-------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran from a clean checkout of dc564d5
with an empty build folder. The flow reached GDS and the whole sign-off ran, in 3 h 37 min
in all, with two other jobs beside it for part of the time. Every stage up to the router
gave exactly flow-20's figures, and so did the router, pass for pass:

.. code-block:: text

   CLOCK flops           26892 sinks  insertion min  393.6 mean  447.4 max  561.3  spread  167.7 ps
   [INFO RSZ-0032] Inserted 4380 hold buffers.                     (tree step, 21 min 24 s)
   [INFO RSZ-0032] Inserted 395 hold buffers.
   [INFO FLW-0009] Clock clk slack -17.921                         (global route, 37 min 07 s)
   violations after each router pass: 29208 2723 1254 12 2 2 0
   Total wire length = 989594 um.
   Total number of vias = 1406001.
   Elapsed time: 40:16.83[h:]min:sec. CPU time: user 25006.39 sys 1659.55 (1103%). Peak memory: 37028592KB.
   [INFO FLW-0924] 336 cells changed flavour, none moved or resized.

The final DEF's components and nets are byte for byte those of flow-20. Only the supply
nets and their via definitions differ. The sign-off figures are flow-20's, except the
drop:

.. code-block:: text

   SIGNOFF FAIL porgy (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   rebuilt run | error | rebuilt.built: there is no file build/porgy/views/porgy.lef

The one failure was the flow's own. The sign-off compares the committed views with those
in the build folder, and only ``make views`` wrote them, which no earlier build had needed
since their build folders already held views. ``make signoff`` now writes the views first
(b5aadba). Every own check passed on this build (slvt_share 6.94%, sram_reserve 21 macros
keep 42.0 ps, four_state, scan_flush 16 chains with 0 failures, mbist_cycles 5,142,
bist_copies), each self-test failed on its bad input, and the floorplan check passed 101
items.

After b5aadba, ``make views`` wrote views equal byte for byte to the committed ones, and
``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` ran again on the same build folder:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-20
     - flow-21
   * - detailed route, peak memory
     - 48,239,664 KB
     - 37,028,592 KB
   * - detailed route, time on 14 threads
     - 42 min 22 s
     - 40 min 17 s
   * - router's first pass (DRT-0267)
     - 15 min 34 s, peak 47,109 MB
     - 13 min 22 s, peak 35,819 MB
   * - V1 shapes in the router's region query
     - 5,638,152
     - 762,277
   * - hold buffers, tree step and global route
     - 4,380 and 395
     - 4,380 and 395
   * - setup at SS, hold at FF (sign-off)
     - +6.1 ps, +3.1 ps
     - +6.1 ps, +3.1 ps
   * - IR drop VDD, VSS
     - 2.04% (14.3 mV), 1.46%
     - 2.15% (15.0 mV), 1.62% (11.4 mV)
   * - power on the workload, TT
     - 199.7 mW
     - 199.7 mW
   * - routing, deck DRC, LVS
     - clean
     - clean

Not done
--------

The full build ran from dc564d5, and the sign-off that passed ran at b5aadba on that
build folder. ``make signoff`` has not yet run as one command from a clean checkout of
b5aadba with an empty build folder. A second clean build from b5aadba was started and
stopped at global route, since it could not end within this session.
