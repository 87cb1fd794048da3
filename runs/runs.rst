Runs
====

One row a run, newest last. Slack is setup at the slow corner in ``func``, and hold at
the fast corner, from our own timing of the stage named in the column (placement
parasitics, constraints of ``func``), unless the record says otherwise. Route peak and
route time come from the detailed router's log: its stage's ``Peak memory`` and ``Elapsed
time`` line, or for a route that was stopped, the router's own ``peak`` and ``elapsed time``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Route peak
     - Route time
     - Cells
     - Core um2
     - Record
   * - synth-1
     - working tree before dc06ff6
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not routed
     - not routed
     - 169,368
     - none
     - synth-1
   * - flow-2
     - working tree of a351fc8's flow
     - global placement
     - -368 (before placement)
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - not routed
     - 164,360
     - 84,650
     - flow-2
   * - flow-3
     - 7d3528f
     - detailed placement (legality failed)
     - -1,057 (before repair)
     - -1,120
     - not timed
     - not routed
     - not routed
     - not routed
     - not routed
     - 120,683
     - 72,671
     - flow-3
   * - synth-5
     - 97aa7cd
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not routed
     - not routed
     - 121,255
     - none
     - none
   * - flow-4
     - 0cd3dfd (RTL of 7d3528f)
     - detailed placement, legal after the gap-row fix
     - -928 (before repair)
     - -1,067
     - not timed
     - not routed
     - not routed
     - not routed
     - not routed
     - 120,683
     - 72,671
     - flow-4
   * - flow-5
     - 70202f2
     - resize after global placement, stopped in repair_design
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - not routed
     - 121,255
     - 73,497
     - flow-5
   * - flow-6
     - be4aa6e (flow of b5bee54)
     - detailed route, stopped in its second pass
     - -646 at placement, -772 after the tree
     - -684 at placement
     - -160 after the tree
     - 0 at global route
     - 42,191 after the first pass
     - 44 GB
     - first pass 1 h 50 min on 8 threads; stopped in the second
     - 149,653 after hold repair
     - 73,497
     - flow-6
   * - flow-7
     - c129bd4
     - global route
     - -31.1 at placement (-324 before repair)
     - -3.56 at placement (-149 before repair)
     - -238 after the tree (both corners)
     - 0
     - not routed
     - not routed
     - not routed
     - 122,215
     - 75,163
     - flow-7
   * - flow-8
     - c129bd4 (flow-7's tree; global route of 325b681)
     - detailed route cut at two passes, GDS, full sign-off (SIGNOFF FAIL)
     - -480.9 at sign-off (func, SS); -634.7 in mbist
     - -131.4 at sign-off (func, SS)
     - -227.4 at sign-off (SS), -163.7 (FF)
     - 0
     - 2,988 router markers; sign-off 2,027 rule hits, 67 deck hits, 75 shorts
     - 44 GB
     - two passes, 3 h 58 min on 8 threads (stopped there)
     - 141,937 routed nets
     - 75,163
     - flow-8
   * - flow-9
     - a11ca27 (flow of 5591edc)
     - global route
     - -25.2 at placement, -91.0 after the tree, -307 at global route (flow constraints)
     - -2.37 at placement, -31.7 after the tree, -92.6 at global route
     - -96.8 after the tree (both corners)
     - 0
     - not routed
     - not routed
     - not routed
     - 121,366
     - 75,163
     - flow-9
   * - flow-10
     - a11ca27 (flow of a6e4995, padded placement)
     - global route (stopped in its repair)
     - -62.1 at placement, -100.1 after the tree
     - -11.37 at placement, -13.06 after the tree
     - -47.4 after the tree (both corners)
     - 0
     - not routed
     - not routed
     - not routed
     - 125,388
     - 75,163
     - flow-10
   * - flow-11
     - 0f87f63
     - global route
     - -75.8 at placement, -93.4 after the tree, -41.2 at global route (flow constraints)
     - -14.70 at placement, -7.83 after the tree
     - -60.0 after the tree, -10.2 at global route against a 15 ps margin
     - 0
     - not routed
     - not routed
     - not routed
     - 127,680
     - 75,163
     - flow-11
   * - flow-12
     - 40c8c98 (placement and tree as in 5c5fd28)
     - detailed route, three passes (unfinished)
     - -72.5 at placement, -75.5 after the tree, -55.2 at global route (flow constraints)
     - -8.36 at placement, -9.75 after the tree
     - -17.5 after the tree, -29.7 at global route against a 15 ps margin
     - 0
     - 1,807 router violations after the third pass
     - 46.3 GB
     - three passes, 2 h 41 min on 12 threads (stopped)
     - 127,680
     - 75,163
     - flow-12
   * - flow-13
     - content of 16c1eeb to routing (finish without ECO); sign-off from 7df7019
     - full sign-off (SIGNOFF FAIL)
     - -76.9 after the tree, -62.5 at global route (flow), -27.1 extracted after routing, -35.3 at sign-off
     - -9.29 after the tree, -3.27 at global route
     - +1.7 after the tree, +4.7 at global route, -2.3 at sign-off (FF)
     - 0
     - 9 router violations after five passes; deck DRC clean; 1 short
     - 48.8 GB
     - 3 h 00 min on 14 threads
     - 127,659
     - 75,163
     - flow-13
   * - flow-14
     - 9b82ff4 (ECO on flow-13's route)
     - ECO detailed route, two passes (stopped)
     - -27.1 extracted before the ECO, -20.2 estimated after its repair
     - -1.2 before, -0.1 after the repair
     - -2.3 before, +5.2 after the repair (FF)
     - not rerouted globally
     - 12,949 router violations after the ECO's second pass
     - 47.4 GB
     - ECO route, two passes, 2 h 08 min (stopped)
     - 127,659
     - 75,163
     - flow-14
   * - flow-15
     - 1f92327 (built from the same scripts before two comment edits)
     - global route
     - -44.5 after the tree, -39.1 at global route (flow constraints)
     - -2.38 after the tree
     - +13.6 after the tree, +15.0 at global route
     - 0
     - not routed
     - not routed
     - not routed
     - 127,659
     - 75,163
     - flow-15
   * - flow-16
     - 71c6b50 to global route, route from fd54828, flavour ECO of e837095, signed off at feee6cc
     - sign-off
     - -31.9 at global route (flow), +2.8 at sign-off
     - 0.00 at sign-off
     - +0.9 at sign-off (FF), -3.0 at sign-off (SS, one scan input)
     - 0
     - 3 router violations; deck DRC clean; LVS clean
     - 48.2 GB
     - 41 min 45 s on 14 threads
     - 127,659
     - 75,163
     - flow-16
   * - flow-17
     - 3bf74c2 (flow inputs), signed off at a0a9dda
     - sign-off
     - -22.9 after the tree, -17.6 at global route (flow), +9.1 at sign-off
     - 0.00 at sign-off
     - +0.7 at sign-off (FF), +18.3 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 48.4 GB
     - 35 min 05 s on 14 threads
     - 127,659
     - 75,163
     - flow-17
   * - flow-18
     - flow-17's inputs with the reorder correction (branch not kept; the correction is on main with this record)
     - sign-off
     - -16.7 at global route (flow), +0.9 after the ECO (its own reading)
     - 0.00 after the ECO
     - +2.2 after the ECO (FF), +5.1 at SS
     - 0
     - 0 router violations
     - 47.7 GB
     - 40 min 41 s on 14 threads
     - 127,659
     - 75,163
     - flow-18
   * - flow-19
     - b920382 (flow inputs), signed off at b3dd20a
     - sign-off
     - -22.9 after the tree, -15.5 at global route (flow), +2.7 at sign-off
     - 0.00 at sign-off
     - +2.3 at sign-off (FF), +13.3 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 48.8 GB
     - 38 min 54 s on 14 threads
     - 127,659
     - 75,163
     - flow-19
   * - flow-20
     - 2d15a58 (tree step on flow-19's placement, macro split), signed off at 8c24e5f
     - sign-off
     - -32.6 after the tree, -17.9 at global route (flow), +6.1 at sign-off
     - 0.00 at sign-off
     - +3.1 at sign-off (FF), +11.4 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 48.2 GB
     - 42 min 22 s on 14 threads
     - 127,659
     - 75,163
     - flow-20
   * - release-1.0
     - 3005b59, on flow-20's database
     - sign-off with the release bars
     - +6.1 at sign-off
     - 0.00 at sign-off
     - +3.1 at sign-off (FF), +11.4 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - flow-20's
     - flow-20's
     - 127,659
     - 75,163
     - release-1.0
   * - rebuild-1.0
     - 5f56496 (release 1.0 inputs), clean checkout, empty build folder
     - detailed route, killed for lack of memory in its second pass
     - -32.6 after the tree, -17.9 at global route (flow)
     - not timed
     - not timed
     - 0
     - 14,569 router violations when killed
     - 49.0 GB (killed)
     - killed after 43 min 07 s on 14 threads
     - 127,659
     - 75,163
     - release-1.0 (section Clean rebuild)
   * - flow-21
     - dc564d5 (clean checkout, empty build folder), signed off at b5aadba on the same build
     - sign-off
     - -32.6 after the tree, -17.9 at global route (flow), +6.1 at sign-off
     - 0.00 at sign-off
     - +3.1 at sign-off (FF), +11.4 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 37.0 GB
     - 40 min 17 s on 14 threads
     - 127,659
     - 75,163
     - flow-21
   * - release-1.0.1
     - b5aadba, on flow-21's database
     - sign-off with the release bars
     - +6.1 at sign-off
     - 0.00 at sign-off
     - +3.1 at sign-off (FF), +11.4 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - flow-21's
     - flow-21's
     - 127,659
     - 75,163
     - release-1.0.1
   * - flow-22
     - fb99d0b (clean checkout, empty build folder), sign-off at 52067df on the same build
     - sign-off (SIGNOFF FAIL), after the flavour ECO stopped in the timer
     - -154.6 at placement, -130.6 after the tree, -137.4 at global route (flow), -124.7 at sign-off
     - -10.88 at sign-off
     - -5.6 at sign-off (FF and SS)
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 36.8 GB
     - 36 min 07 s on 14 threads
     - 126,428
     - 75,163
     - flow-22
   * - flow-23
     - 7023b61 (clean checkout, empty build folder)
     - global route
     - -3.3 at placement, -50.4 after the tree, +12.2 at global route (flow)
     - -0.003 at placement
     - not timed
     - 0
     - not routed
     - not routed
     - not routed
     - 122,759 (synthesis report)
     - 75,163
     - flow-23
   * - flow-24
     - cde2af8 (clean checkout, flow-23's synthesis, floorplan and placement databases); ECO, GDS, views and sign-off again at 72f8685 on a copy of the build folder
     - sign-off (SIGNOFF OPEN at a334e61: clocks open, one register clock pin over the TT slew limit)
     - -50.4 after the tree, +0.2 at global route (flow), +17.3 after routing (flow), +8.6 at sign-off
     - 0 at sign-off
     - -2.6 at sign-off (FF) at cde2af8; +0.2 at FF, +10.6 at SS at 72f8685
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 36.4 GB
     - 36 min 41 s on 14 threads
     - 122,738
     - 75,163
     - flow-24
   * - flow-25
     - 67e030c (clean checkout, flow-24's build folder: flow-23's synthesis, floorplan and placement databases)
     - sign-off (at 67e030c failed only on flow-24's committed views and pending row); SIGNOFF PASS with --release at c0dc397 (release 1.1)
     - -41.9 after the tree, +9.7 at global route (flow), +18.7 after routing (flow), +14.8 at sign-off
     - 0 at sign-off
     - +3.0 at sign-off (FF), +6.0 at SS
     - 0
     - 0 router violations; deck DRC clean; LVS clean
     - 37.2 GB
     - 35 min 40 s on 14 threads
     - 122,738
     - 75,163
     - flow-25
