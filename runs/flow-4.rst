flow-4: legal detailed placement
================================

The netlist of flow-3 (RTL of commit 7d3528f) through the corrected floorplan: edge
macros stand on the 48 nm pin grid inside the core, and row segments and endcaps in the
blocked gaps are removed before the power grid.

.. code-block:: text

   floorplan       [INFO FLW-0861] Removed 620 row segments and 1240 endcaps and taps inside blocked gaps.
   repair_design   Took 2974 seconds: repair_design -verbose
   detailed place  [WARNING DPL-0004] Placed in rows check failed (8).
                   PHY_EDGE_ROW_0_3_Left_4531 ... PHY_EDGE_ROW_311_5_Right_6422
                   [ERROR DPL-0033] detailed placement checks failed.

The eight endcaps left were in the first and last rows, which overlap the blocked gaps'
common height by a few nanometres. The gap rule now counts a row that overlaps a
blockage (commit 0cd3dfd). Applied to this run's resized database, it removed the last
4 row segments and 8 endcaps, and detailed placement then passed ``check_placement``
with no violation. That database was not carried into the flow's timing repair, since
``repair_design`` alone takes 50 minutes here.

Our own timing of that legal placement (``func``, slow corner, placement parasitics,
ideal clock, before repair), against flow-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-3
     - flow-4
   * - WNS ps
     - -1,057
     - -928
   * - TNS ns
     - -1,120
     - -1,067
   * - SLVT share
     - 6.75% (global placement)
     - 6.68%
   * - worst unit
     - moments -1,057
     - moments -928

By unit, the worst endpoints were moments -928, sampler -765, row interpolator -591,
solver -556, fetch -532 and apply -528 ps. This netlist predates the RTL fixes for the
accumulator's select fan-out, the merged reset, the position generator, the fetch
credits, the row interpolator and the apply enables (commits 3bf78e8, 7a0a1b3 and
97aa7cd), which the next placement will measure.
