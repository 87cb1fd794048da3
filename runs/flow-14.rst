flow-14
=======

The ECO stage on flow-13's routed database, rebuilt from commit 9b82ff4. Synthesis to
detailed route are flow-13's (their stage inputs have not changed), so the run starts at
``make eco`` on fourteen threads.

What changed in the ECO
-----------------------

flow-13's ECO repaired to the placement margins (50 ps setup, 15 ps hold) and touched
1,745 cells, and its detailed route then visited the whole die in its first pass. The
ECO now:

- repairs to margins of its own (``flow/eco.mk``). On flow-13 the extracted route read the
  worst setup path 8.2 ps more optimistic than sign-off (-27.1 against -35.3 ps) and the
  worst hold path the same (-2.3 ps at FF), so setup gets 15 ps and hold 5 ps;
- keeps the place and wires of a cell that changed only its threshold flavour, since the
  three flavours of an ASAP7 cell have the same pins (checked pin by pin);
- puts a clock buffer beside each flop whose clock pin is over 60 ps of slew at SS
  (sign-off's limit at TT), and routes again the nets of the router's last violations;
- routes in a session of its own (``flow/scripts/eco_route.tcl``), without the repair's
  timing data.

Two further steps were tried on the extracted route and left out. Removing one hold
buffer from each fabric input that misses setup (hold slack 22 to 33 ps at FF, a
``BUFx2_ASAP7_75t_R`` is about 18 ps there) stopped the incremental global router, even
with both nets' wires destroyed first:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A clock buffer ahead of each port register more than 90% of the window early found none:
the registers that the ECO finds on paths to and from the timed ports (629) do not
include ``u_solver.filter_carry_q[21]``, which sign-off counts among its 660 and finds
44.8 ps early. Its worst paths in and out run between registers (from
``u_solver.difference_q[12]``, to ``u_solver.filtered_q[13]``), so the ECO's search does
not reproduce sign-off's set, and the miss stays with the tree.

Repair
------

.. code-block:: text

   [INFO FLW-0901] Before the ECO, slow: setup WNS -27.1 ps TNS -1.2 ns, hold WNS -0.1 ps TNS -0.0 ns.
   [INFO FLW-0901] Before the ECO, fast: setup WNS 107.0 ps TNS 0.0 ns, hold WNS -2.3 ps TNS -0.0 ns.
   [INFO FLW-0902] Before the ECO: 130 setup and 2 hold endpoints, 153 slew and 0 capacitance violations, 7 register clock pins over 60 ps.
   [INFO FLW-0916] 7 register clock pins over 60 ps got a BUFx12_ASAP7_75t_L.
   [INFO RSZ-0038] Inserted 53 buffers in 38 nets.
   [INFO RSZ-0051] Resized 393 instances: 18 up, 1 up match, 0 down, 374 VT
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0905] 129 cells changed, 366 changed flavour only and 0 removed, 324 nets on them, 1129 nets to route.
   [INFO FLW-0901] After the repair, estimated, slow: setup WNS -20.2 ps TNS -0.1 ns, hold WNS 15.3 ps TNS 0.0 ns.
   [INFO FLW-0901] After the repair, estimated, fast: setup WNS 107.0 ps TNS 0.0 ns, hold WNS 5.2 ps TNS 0.0 ns.
   [INFO FLW-0902] After the repair, estimated: 13 setup and 0 hold endpoints, 2 slew and 0 capacitance violations, 0 register clock pins over 60 ps.

The setup repair stops at -20.2 ps on ``u_apply.out_data[25]``, as flow-13's ECO did
(-20.1 ps), with sizing and flavour swaps only.

Detailed route
--------------

The incremental global router dropped the wires of 1,129 nets (324 on changed cells, the
rest touched by the resizer's trial moves). The detailed router keeps every routed net
in its first three passes and routes only those, but it still visits every window of the
die in the first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14939.
   [INFO DRT-0267] cpu time = 15:01:50, elapsed time = 01:09:06, memory = 42780.56 (MB), peak = 46647.46 (MB)
   [INFO DRT-0199]   Number of violations = 12949.
   [INFO DRT-0267] cpu time = 13:12:18, elapsed time = 00:59:15, memory = 43573.90 (MB), peak = 47380.82 (MB)

The first pass took 69 minutes, longer than flow-13's full first pass (49 minutes), and
left 14,939 violations; the second took 59 minutes and left 12,949. In its first three
passes the router keeps every net that still has wires as it is and moves only the
1,129 nets it routes, so a new wire that meets an old one cannot be mended there. The
second pass also visits nearly every window, since nearly every window has a marker.
Three such passes and the passes that may move old wires would take about four hours,
past this session's landing, so the route was stopped after the second pass and the ECO
database was not used. flow-13's route stays the latest routed database.

What this run shows
-------------------

- The repair itself now fits the block: 129 changed cells and 366 flavour swaps reach
  an estimated -20.2 ps / +5.2 ps with no clock pin over 60 ps and two slew pins.
- The cost is the route, and it comes from two things. The first pass visits the whole
  die whatever it has to route (69 minutes here for 1,129 nets, about 13 minutes a fifth
  in both ECO runs). The incremental global router drops the wires of about 800 nets
  that the resizer only tried (1,129 against 324 on changed cells), and those, routed
  among fixed wires, make most of the 14,939 violations.
- So the ECO has to route far fewer nets, chiefly by keeping the wires of the nets that
  the resizer only tried, and until it does, a run must allow about four hours for it.
  It stays part of ``make flow`` and ``make signoff``; ``PORGY_ECO=0`` remains the way to
  pass a routed database on without it.

Nothing of this run was signed off: the figures are the ECO's own, from the extracted
route before the repair and from estimates after it.
