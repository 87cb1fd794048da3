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
   * - tree step, flops' clock spread at SS
     - 150.8 ps (two gates 126.3 ps)
     - 136.1 ps (two gates 105.5 ps)
   * - tree step, hold buffers
     - 6,384
     - 5,159
   * - after the tree step's repair
     - -130.6 ps, TNS -27.5 ns, 31 min 20 s
     - -50.4 ps, TNS -0.38 ns, 13 min 30 s
   * - global route, after its repair (flow's own timing)
     - -137.4 ps, 1,901 endpoints, 440 hold buffers, 50 min 24 s
     - clock slack +12.2 ps (FLW-0009), 165 hold buffers, 29 min 04 s
   * - global route, wire length and overflow
     - 1,248,592 um, 0
     - 1,213,788 um, 0

The one-pass netlist keeps the margin it had before wires: placement is 151 ps better than
flow-22's and its repair took an eighth of the time. After the tree step the worst slack is
-50.4 ps, against flow-21's -32.6 ps, with a hundredth of flow-22's negative slack. Global
routing met the clock in the flow's own timing (+12.2 ps, where flow-21 had -17.9 ps), so
the change is judged good for a detailed route. The run stopped there, as it was started.
Its build folder was kept outside the repository, and flow-24 took its synthesis,
floorplan and placement databases, whose input checksums its commit left unchanged.

The scan chains break in this tree step too. Written out from the tree step's database,
the netlist fails ``scan_flush``:

.. code-block:: text

   [INFO FLW-0898] Moved 18370 scan inputs and port links to their new predecessors, buffered 94 links (3 of them shorter than 30 um, from predecessors with under 50.0 ps of setup slack) and removed 0 buffers.
   FAIL scan_flush: chain 9 after 24 flops (\u_apply.hproduct_carry[117]$_SDFF_PP0_) reaches nothing

The reorder listed ``u_apply.hproduct_carry[116]`` after ``hproduct_carry[117]`` in chain
9, but its scan input hangs on ``load_slew3846``, a slew buffer on the net of
``u_apply.horizontal[159]``. As in flow-22, one link of the reorder's list is not in the
netlist after the tree step, with no buffer removed this time. The reorder and the repairs
that follow it in the tree step must be checked link by link before the next build.

Cause of the broken chain
-------------------------

Found on this run's databases after it ended (netlists written from its placement and
tree-step databases, each link of the reorder's chain list traced through buffers):

- On the placement, chain 9 ended ``hproduct_carry[116]``, ``hproduct_carry[117]``, and
  ``hproduct_carry[117]``'s QN net drove the port path ``load_slew3846``, ``wire3845``,
  ``wire3844``, ``scan_out_buffer_9``, ``scan_out[9]``.
- The reorder put ``hproduct_carry[117]`` at position 23 and ``hproduct_carry[116]`` at
  24, and ended the chain with ``u_apply.horizontal[159]``. Its port link therefore moves
  the input of ``load_slew3846`` (the first cell of the port path) to
  ``horizontal[159]``'s QN net.
- The links were restitched in chain order, and a link may join any net that carries its
  source through buffers. For the link from ``hproduct_carry[117]`` to
  ``hproduct_carry[116]`` the nearest such net was ``net3846``, behind ``load_slew3846``,
  which still hung on ``hproduct_carry[117]``. The port link, restitched last, then moved
  ``load_slew3846`` with ``hproduct_carry[116]``'s scan input on it to
  ``horizontal[159]``: the chain forked there, and nothing followed
  ``hproduct_carry[117]``.

No repair after the reorder took part. flow-22's break (``wire4018``) is of the same
kind. The fix (cde2af8) restitches the port links first, so that the port paths hang on
the new last flops before any other link looks for a net. The chains are now traced again
from the ports after the reorder, at the end of the tree step and after global routing,
and must follow the chain list. On this run's databases that check fails as it should:

.. code-block:: text

   placement: [ERROR FLW-0887] scan_in[0] position 0: the netlist has 'u_ingress.word_data\[20\]$_DFFE_PP_', the chain list 'u_sampler.u_warp.nodes\[3\]\[21\]$_DFFE_PP_'
   tree step: [ERROR FLW-0893] chain 9 reaches 0 scan inputs and ports after 24 flops (u_apply.hproduct_carry\[117\]$_SDFF_PP0_)
