flow-16
=======

The current tree step and grid routed in full and signed off. The stages up to the tree
are flow-15's trial G, whose inputs equal those of 71c6b50 (the stage checksums match),
and ``make route NUM_CORES=14`` ran global and detailed routing from there. The ECO and
finish stages then ran from the commits named below, and ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` judged the result twice.

Global and detailed route
-------------------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1268565 um
   [INFO FLW-0911] The setup repair after global routing took 566 s.
   [INFO RSZ-0032] Inserted 342 hold buffers.
   [INFO FLW-0009] Clock clk slack -31.945
   [INFO DRT-0199]   Number of violations = 29746.
   [INFO DRT-0267] cpu time = 02:28:35, elapsed time = 00:12:11, memory = 43262.47 (MB), peak = 47097.21 (MB)
   [INFO DRT-0199]   Number of violations = 2597.
   [INFO DRT-0199]   Number of violations = 1309.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 3.
   Elapsed time: 41:45.30[h:]min:sec. CPU time: user 26506.60 sys 1787.01 (1129%). Peak memory: 48227548KB.

.. list-table::
   :header-rows: 1

   * - Route
     - flow-13
     - flow-16
   * - global route: overflow, wire, setup (estimate)
     - 0, 1,352,415 um, -62.5 ps
     - 0, 1,268,565 um, -31.9 ps
   * - hold buffers after global routing
     - 485
     - 342
   * - detailed route, first pass
     - 37,570 violations in 49 min
     - 29,746 in 12 min
   * - detailed route, whole
     - 9 violations, 3 h 00 min, 48.8 GB
     - 3 violations, 41 min 45 s, 48.2 GB
   * - wire after detailed routing
     - 1,054,055 um
     - 994,753 um

The router finished in a quarter of flow-13's time on the same number of threads. We did
not isolate the cause: the tree (fewer and shallower clock buffers), the fresh placement
and 143 fewer hold buffers all changed at once, and flow-13 had a CI run beside its first
pass. The three violations left are M4 spacing between a macro's edge and the wire of
``rdata[0]`` of the macro below it (``u_mesh.u_mesh0``, ``u_moments.u_moment0``,
``u_sampler`` source 0), the same three as flow-13's: the stacked macros stand too
close for the wire that leaves that pin. The gap is the floorplan's to widen.

ECO by flavour
--------------

flow-14 showed that the full ECO's detailed route is slow on a routed database. A probe
explains part of it: ``drt::check_drc`` in a new session on flow-13's final database
found 63 violations in one 60 x 60 um window (43 end-of-line keep-outs, 13 metal
spacing, 6 end-of-line, 1 width), where the routing session had ended with nine on the
whole die and the deck found none. flow-14's ECO database gave the same 63 there. A new
session's router therefore starts with violations all over the die that it then tries
to repair.

So the ECO now repairs by threshold flavour alone (``PORGY_ECO=flavour``, the default):
a flavour twin has the same footprint and pins, every cell keeps its place and every
net its wires, and nothing is routed again. Three runs of it on flow-16's route:

- 6fabc3c: OpenROAD crashed in the global router's callback on the first swap
  (``GRouteDbCbk::instItermsDirty``), since a routed database does not start the
  incremental global route. The stage now starts it.
- 8e673ed: one setup round of ``vt_swap`` moves and a hold round by slower flavours.
  Setup stayed at -4.9 ps (the capturing register of the worst path was RVT, and the
  resizer does not swap it), and the resizer's incremental global route dropped the
  wires of the 122 nets on its 46 swapped cells. That database was signed off (below) and
  showed the 122 opens. Reading hold paths through ``points`` crashed OpenSTA after the
  swaps (``sta::Path::prevArc``); the hold round now follows the input with the least
  hold slack back from the endpoint.
- e837095: every wire is set aside before the repair and put back after it (139,082 of
  139,082), the capturing register short of setup takes a faster flavour, each driver of
  a pin over the slew limit too, and the hold round works to the 5 ps hold margin.

.. code-block:: text

   [INFO FLW-0902] Before the ECO: 1 setup and 3 hold endpoints, 224 slew and 0 capacitance violations, 742 register clock pins over 60 ps.
   [INFO FLW-0927] 139082 of 139082 wires put back.
   [INFO FLW-0926] 1 registers short of setup changed to a faster flavour.
   [INFO FLW-0930] 61 drivers of 224 pins over the slew limit changed to a faster flavour.
   [INFO FLW-0925] 16 cells on hold paths changed to a slower flavour.
   [INFO FLW-0924] 130 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, slow: setup WNS 2.8 ps TNS 0.0 ns, hold WNS -11.6 ps TNS -0.0 ns.
   [INFO FLW-0902] After the ECO: 0 setup and 2 hold endpoints, 16 slew and 0 capacitance violations, 742 register clock pins over 60 ps.

The two hold endpoints left in the flow's constraints are scan inputs (``scan_in[7]``
straight into a register's SI, and a path through two RVT hold buffers), which no
flavour can slow. The 742 clock pins are over 60 ps at SS, the ECO's own stricter reading;
sign-off holds them to 60 ps at TT, where none is over.

Sign-off
--------

The first run (8199ae0, the ECO of 8e673ed) ended:

.. code-block:: text

   SIGNOFF FAIL porgy (not signed off): 22 passed; failed: ir, parasitics; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

IR passed (the pending row was stale, hence the failure), as did equiv, rtl, structure
and gatesim. parasitics, lvs and routing found the 122 opens above; slack missed by
-4.9 ps of setup and -3.8 ps of hold, electrical by 218 slew pins at SS, one load 0.15 fF
over at FF and six scan ports without a buffer, clocks by one port register 54.2 ps from
the mean (window 42.1 ps).

The second run (feee6cc, the ECO of e837095, views rebuilt from it) ended:

.. code-block:: text

   SIGNOFF OPEN porgy (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share: 6.91% of 136784 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)

.. list-table::
   :header-rows: 1

   * - Sign-off
     - flow-13 (7df7019)
     - flow-16 (feee6cc)
   * - setup, SS
     - -35.3 ps (199 endpoints)
     - +2.8 ps
   * - hold, SS and FF
     - -2.3 ps at FF
     - -3.0 ps at SS (one scan input), +0.9 ps at FF
   * - slew over 320 ps at SS
     - 151 pins
     - 16 pins (worst 360.6 ps)
   * - port registers outside the window
     - 1 (44.8 ps against 42.1)
     - 1 (54.1 ps)
   * - clock pins over 60 ps at TT
     - 7
     - none (worst 58.1 ps)
   * - IR drop, VDD
     - 3.39%
     - 1.95% (13.7 mV)
   * - LVS, routing rules
     - one short, 7 rule hits
     - clean, 3 rule hits, no open
   * - power on the workload (TT)
     - 232.0 mW
     - 199.8 mW
   * - placed cells, utilization
     - 148,918 cells after routing
     - 136,784 cells, 58.8%

Every miss left stands in the pending list with its cause. Two have a cause that the
flavour ECO cannot touch and that the next routed run fixes at the stage that made it:

- The scan stitch in placement connects the scan ports straight to the chain ends: 22
  of the 32 ports meet a register with no buffer in the placed database, hold repair
  buffered 16 of them later, and six are left after routing (flow-13 had three, which
  its pending list did not name). One of them, ``scan_in[7]`` into
  ``u_apply.hproduct_carry[4]``, is the one hold miss, at -3.0 ps.
- The three M4 spacing hits come from the gap between stacked macros.

The 16 slew pins and the one load over its limit need a resize or a buffer, so a
detailed route, and the port register ``u_rowinterp.high_rest[265]`` sits on a gate
clone whose cluster comes late. Global routing's repair has no slew margin, so pins that
sat just under 320 ps there came out over it (the median miss was 337 ps before the ECO).

Tree trial H
------------

On the same placement, in a tree step of its own (not committed), each bank gate under
a unit gate took the root clock and the AND of both enables, so that every flop sits
behind one gate (61 gates moved, an AND2 each). The flops' spread fell from 162.9 to
103.3 ps at SS, but the tree step then needed 5,381 hold buffers (trial G: 1,406) and
ended at -101.1 ps of setup (trial G: -42.9). The bank gates' enable paths lose the
second gate's lag as clock-gating setup time, and the worst path ran from a register at
494.9 ps of insertion to one at 377.9 ps. Trial H was dropped.

Not checked
-----------

The full ECO (``PORGY_ECO=1``) with its wires kept was not run again on this route.
