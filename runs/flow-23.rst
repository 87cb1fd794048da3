flow-23
=======

flow-23 builds the mended RTL with synthesis in one ABC pass (7023b61), the fix for
flow-22's setup loss. It ran as ``make global_route NUM_CORES=14`` from a clean checkout
of 7023b61 with an empty build folder, to judge the change at placement, the tree step and
global routing before a detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-22 (five passes)
     - flow-23 (one pass)
   * - synthesis
     - 126,449 cells, 39,827.9 um2, 5 min 49 s
     - 122,759 cells, 39,530.1 um2, 2 min 09 s
   * - worst slack without wires (SS, clock alone)
     - -24.0 ps
     - +307.8 ps
   * - placement, after its setup repair
     - -154.6 ps, TNS -68.4 ns, repair 43 min 25 s
     - -3.3 ps, TNS -3.3 ps, repair 5 min 29 s
