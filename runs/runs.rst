Runs
====

One row a run, newest last. Slack is setup at the slow corner in ``func``, from the
flow's own report at the stage reached; hold is at the fast corner.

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
     - 120,683
     - 72,671
     - flow-4
