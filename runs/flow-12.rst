flow-12
=======

The first run with the denser M5 straps over the macros (7f4e8f8), the scan chains
reordered by clock leaf after the tree and the tree kept out of timing repair (5c5fd28),
and the shorter repair after global routing. Built with ``make`` stage by stage on eight
threads. It was started to reach a detailed route within one session.

Synthesis and placement
-----------------------

Synthesis gave 127,680 cells, as in flow-11. The floorplan check passes at 55.6% of the
core for cells and macros. A register file of the apply now meets six M5 straps of each
net, with 264 M4 to M5 via arrays, where the core's straps alone gave it one or two.

.. code-block:: text

   [INFO RSZ-0038] Inserted 2749 buffers in 1225 nets.
   [INFO RSZ-0094] Found 1785 endpoints with setup violations.
   worst slack max -72.5
   tns max -8362.0

Placement took 29 minutes (flow-11: 57 on a busier machine) and ends at -72.5 ps with a
TNS of -8.36 ns (flow-11: -75.8 ps, -14.70 ns).

Clock tree
----------

The tree was built twice. The first build (12a) reordered the chains but left the tree
open to timing repair:

.. code-block:: text

   [INFO FLW-0896] Reordered 26892 flops in 16 chains of 1680 1681 1680 1681 1681 1681 1680 1681 1681 1681 1681 1681 1681 1680 1681 1681 flops by clock leaf.
   [INFO FLW-0897] Leaf changes between neighbours 13303 before, 5558 after, parting more than 4 cells up 5752 before, 769 after.
   [INFO FLW-0898] Moved 19812 scan inputs and port links to their new predecessors, buffered 183 links (56 of them shorter than 30 um, from predecessors with under 50.0 ps of setup slack) and removed 1 buffers.
   Clock arrivals before repair
   CLOCK flops           26892 sinks  insertion min  555.6 mean  585.3 max  623.1  spread   67.5 ps
   CLOCK one gate        15026 sinks  insertion min  563.7 mean  586.1 max  623.1  spread   59.5 ps
   Clock arrivals after repair
   CLOCK flops           26892 sinks  insertion min  503.8 mean  570.8 max  612.8  spread  109.0 ps
   CLOCK one gate        15026 sinks  insertion min  503.8 mean  564.5 max  612.8  spread  109.0 ps

The earliest flop after repair, ``u_sampler.u_warp.nodes[6][21]``, is clocked through
seven tree buffers that the setup repair had swapped to ``BUFx12_ASAP7_75t_SL``, while
the gate's delay buffer and the gate below them kept the LVT cells. Speeding a launch
clock is a legal setup move for the resizer, so the gated branches with tight launch
paths came out early. The second build (12b) marks every buffer, inverter and gate of
the tree dont_touch before repair:

.. code-block:: text

   [INFO FLW-0912] 12623 cells on 10505 clock nets are kept as the tree left them.
   Clock arrivals after repair
   CLOCK flops           26892 sinks  insertion min  555.6 mean  585.3 max  623.1  spread   67.5 ps
   CLOCK free-running     6611 sinks  insertion min  561.7 mean  584.3 max  608.1  spread   46.3 ps
   CLOCK one gate        15026 sinks  insertion min  563.7 mean  586.1 max  623.1  spread   59.5 ps
   CLOCK two gates        5255 sinks  insertion min  555.6 mean  584.4 max  619.9  spread   64.4 ps
   CLOCK srams              25 sinks  insertion min  524.8 mean  530.7 max  541.8  spread   16.9 ps
   CLOCK SRAMs lead the flops by 54.6 ps on average
   worst slack max -75.5
   worst slack min -17.5
   tns max -9745.4

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - flow-11
     - flow-12a
     - flow-12b
   * - Flops' spread at SS, ps
     - 119.8
     - 109.0
     - 67.5
   * - Hold buffers
     - 12,629
     - 10,459
     - 10,628
   * - Setup WNS, ps
     - -93.4
     - -87.7
     - -75.5
   * - Hold WNS, ps
     - -60.0
     - 9.9
     - -17.5
   * - Step time, minutes
     - 48
     - 22
     - 25

The spread is now held at 67.5 ps after repair, against the 50 ps aimed at. The hold
buffer count did not fall with the reorder: of 10,459 hold buffers in 12a, 3,047 chains
end on a scan input and 1,547 on a flop's D, and the rest split nets whose loads are
logic gates. A scan neighbour on the same leaf still needs about 40 ps (8 ps of hold
uncertainty, 15 ps of margin and the SDFHx1's hold time against a clock-to-QN of 25 to 30
ps at FF). The hold misses left in 12b are on scan_in and mem_rdata ports: the first flop
of chain 2 (``u_rowinterp.rproduct_sum[35]``) is clocked 52 ps after the registers' mean
at FF, where the port budget is counted from.

Global route
------------

The first global route (12a) stopped in repair_design:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_215804__clone_6/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _079791_

A dont_touch clock gate also bars buffering the net into its enable. The second (12b)
releases the gates before repair and bars every ICG cell from resizing with dont_use, and
leaves out repair_timing's last-gasp pass:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665394        330992           49.74%             0 /  0 /  0
   M3             1254425        577797           46.06%             0 /  0 /  0
   M4             1461882        411078           28.12%             0 /  0 /  0
   M5             1545034        279686           18.10%             0 /  0 /  0
   M6             1242244        233302           18.78%             0 /  0 /  0
   M7             1252934         34899            2.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1353049 um
   [INFO RSZ-0034] Found 302 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0038] Inserted 571 buffers in 301 nets.
   [INFO FLW-0911] The setup repair after global routing took 766 s.
   [INFO RSZ-0046] Found 806 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0911] The hold repair after global routing took 498 s.
   [INFO FLW-0009] Clock clk slack -55.205

Global routing has no overflow, with 1,353,049 um of wire (flow-11: 1,375,949). Setup
went from -128.1 ps before the repair to -55.2 ps after it, and hold ended at -29.7 ps
(``u_sampler.out_queue[1][43]``, which the placement estimate gives 87 ps of hold slack
at FF, so the global-route estimate of one of its nets is suspect). The step took 35
minutes, against 2 hours 23 minutes in flow-11.

The worst setup paths run between a gated and a free-running register. The tree builder
treats the gates' clock pins as sinks with insertion delay and splits the root net:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 1488 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6611 sinks.

The 6,611 free-running flops hang on a tree of their own (``clkbuf_regs_0_clk`` behind
seven delay buffers) that shares only the clk port with the gated tree. A path between
the two groups gets no clock reconvergence pessimism removal, and the 5% derates cost it
about 55 ps at SS. The worst path after the tree, ``u_sampler.u_warp.position_out[1][6]``
(gated, clocked at 586.9 ps) to ``u_sampler.outside_samples[14]`` (free-running, 509.5
ps at the early derate), misses by 75.5 ps with no pessimism removed. Clustering the
free-running flops under buffers of their own, so that every register sits one cell
below one root tree, is the next fix of this class.

Tree trials on flow-12's placement
----------------------------------

Two trials rebuilt the tree from flow-12's placed database, each on two threads, with
the free-running flops grouped by location like the gates' registers (at most 20 within
20 um), each cluster behind a BUFx3 at its centre. At the load that the tree builder
gives every gate and cluster buffer (one BUFx12, 2 to 6 fF) a BUFx3 is within 3 ps of an
ICGx2 or ICGx4 at SS and FF. The clk net then holds only gates and cluster buffers, and
the tree builder makes one tree of it:

.. code-block:: text

   [INFO FLW-0882] Put 6611 free-running flops behind 606 cluster buffers.
   [INFO CTS-0010]  Clock net "clk" has 2094 sinks.

Trial C keeps the tree builder's arguments, and trial B adds ``-no_insertion_delay``,
which leaves out its latency balancing (``gate_balance.tcl`` still delays early gates,
but nothing delays the rest to meet the late ones). A first try of C stopped in setup
repair:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_solver.u_datapath_gate.u_icg_clone_27

so the gates now keep their cell through dont_use rather than dont_touch, after the
tree as after global routing. flow-12b had only avoided this by chance.

.. list-table::
   :header-rows: 1

   * - At SS, ps
     - flow-12b
     - Trial C
     - Trial B
   * - Flops' mean, spread before repair
     - 585.3, 67.5
     - 602.8, 93.3
     - 485.7, 163.4
   * - Free-running spread
     - 46.3
     - 89.4
     - 73.5
   * - SRAMs' lead over the flops
     - 54.6
     - 54.1
     - 60.9
   * - Setup WNS, TNS after repair
     - -75.5, -9.75 ns
     - -76.9, -9.29 ns
     - -70.0, -5.90 ns
   * - Hold endpoints before repair
     - 8,015
     - 6,259
     - 6,881
   * - Hold WNS after repair
     - -17.5
     - +1.7
     - -17.5
   * - Hold buffers
     - 10,628
     - 7,803
     - 8,061

On the worst path of flow-12b the common point is now ``clkbuf_0_clk``, the first split
of the tree, so only 9.9 ps at SS (5.9 ps at FF for hold) comes back: the two flops sit
on opposite halves of the die. The gain shows in hold: trial C needs 2,825 fewer hold
buffers and closes hold after the tree, with setup about where it was. Its spread is
wider, because the latency balancing now adds 639 delay buffers (474 before) on the
cluster side. The flow takes trial C. Trial B's better TNS comes from a tree 100 ps
shorter, but its two-gate flops trail by about 85 ps, which nothing balances yet.

Detailed route
--------------

The detailed route started from flow-12b's global route on twelve threads, with two
two-thread tree trials beside it for its first 70 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36099.
   [INFO DRT-0267] cpu time = 09:17:42, elapsed time = 00:50:00, memory = 41724.34 (MB), peak = 44934.84 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      454    731      0   2106      0    637      0    764      0    378      0     33
   Recheck             46   8407      0   4928      0   1428      0    430      0    105      0      8
   Short                0   1917     58    442     26    323     89    563     39    393      9     10
   eolKeepOut           0   7497      0    634      0    962      0    175      0    105      0     21
   [INFO DRT-0199]   Number of violations = 3339.
   [INFO DRT-0267] cpu time = 13:25:09, elapsed time = 01:10:05, memory = 41884.65 (MB), peak = 46270.95 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - flow-8, 8 threads
     - flow-12, 12 threads
   * - First: violations, time
     - 32,810, 1 h 34 min
     - 36,099, 50 min
   * - Second: violations, time
     - 2,988, 2 h 24 min
     - 3,339, 1 h 10 min
   * - Third: violations, time
     - not run
     - 1,807, 41 min
   * - Peak memory
     - 44 GB
     - 46.3 GB (2 GB in swap)

The first pass is no cleaner than flow-8's, although the padded placement spreads the
units: the violations are again mostly M2 and M3 pin access. The densest 10 um bins hold
0.6 to 0.77 of their area in cells before padding, at up to 14 signal pins per square
micron. The densest of all (x 140 to 150 um, y 180 to 190 um, beside the north edge) holds
211 hold buffers, 96 of them ahead of ``u_fetch.skid_data`` flops that take
``mem_rdata``: the fabric port's zero minimum input delay needs a hold buffer on almost
every data bit, and they all sit where the bits enter. The second pass brings the count
to the same level as flow-8's in half the time, and the third to 1,807. Each pass still
sweeps the whole die in about 40 minutes, so at this rate the route does not end within a
session, and the run was left going only to count its passes. Fewer hold buffers (the tree
trials above) and room at the fabric port come before the next full route. The stock arguments wrote no report of
where the violations lie (only every fifth pass), so each pass now writes one.
