flow-8: first routed pass
=========================

flow-7's database after its clock tree and hold repair (RTL of commit c129bd4), taken
through global and detailed routing to GDS and the full sign-off. The clock tree, its
hold buffers and the setup misses after the tree are flow-7's. Eight threads.

Global route
------------

The layer adjustments of ``flow/scripts/grt_pre.tcl`` (M2 0.6, M3 0.5, M4 to M7 0.25, in
place of the platform's 0.25 everywhere) took demand off the pin-access layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - flow-7 demand
     - flow-8 demand
     - flow-8 usage
   * - M2
     - 448,029
     - 292,333
     - 43.2%
   * - M3
     - 567,552
     - 497,012
     - 39.6%
   * - M4
     - 229,423
     - 365,396
     - 25.0%
   * - M5
     - 131,404
     - 232,133
     - 14.3%
   * - M6
     - 190,590
     - 211,988
     - 17.1%
   * - M7
     - 9,521
     - 21,053
     - 1.7%

No overflow after 19 extra iterations; wire length rose 3% to 1,190,198 um. Pin access
took 16 minutes and global routing 10. The flow's slack estimate with global-route
parasitics fell from -557 ps to -859 ps. The worst path is a write-data input of a
reference macro, where an AOI21x1 drives 14.4 fF through a hold buffer with a 548 ps
slew (1,039 ps of delay); the launching flop is clocked 200 ps after the macro. The
flow does not repair slew after the tree's hold buffers, and this net has neither its
own buffer nor a stronger driver.

Detailed route
--------------

The router ran with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line, which
stopped it after its second pass (passes 0 and 1), so that sign-off could run the same
day, and without antenna repair after it (the platform has no diode cell). Eight threads,
a 24 GB swap file beside the 48 GB of memory; the router peaked at 42 GB.

Its first pass took 1 hour 34 minutes (flow-6: 1 hour 50 minutes) and left 32,810
violations (flow-6: 42,191):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    269      0    307      0    104      0     37      0
   EOL                  0    940      0    157      0    133      0     22      0     18      0      1
   Metal Spacing      427    627      0   1515      0    299      0    408      0    209      0     15
   Recheck             39   8246      0   5140      0   1389      0    315      0     65      0      2
   Short                0   1825     64    459     28    266     38    290     26    223      5      9
   eolKeepOut           0   7350      0    648      0    702      0    105      0     81      0      6

Shorts fell from 5,780 to 3,233 and end-of-line keep-outs from 13,325 to 8,892. Wire
length after the first pass was 923,871 um, with 1,450,639 vias.

The second pass took 2 hours 24 minutes, at 40 to 44 GB, and left 2,988 violations:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     84      0     40      0     39      0      1
   EOL                  0    122     17      0     29      0      0      0      2      0
   Metal Spacing      128     50    414      0     37      0     29      0     27      0
   Recheck             20    485    309      0     31      0      0      0      0      0
   Short                0     64     81      0     16      0      0      0      0      0
   eolKeepOut           0    768     77      0    103      0      9      0      6      0

The router then stopped as told. Wire length 919,922 um, 1,415,820 vias; the flow's
antenna check found no violation; cells and macros 43,385 um2, 58% of the core. The whole step,
with pin access, took 4 hours 18 minutes. The violations are spread over the die
(M2 end-of-line keep-outs and M3 spacing most of all), and the passes that would clear
them were not run. Later passes rework only the regions that still hold violations, so
they are expected to be shorter, but this run does not measure them.

Finish
------

Filling, the final report and the GDS merge took 17 minutes. The flow's own drop analysis,
fed from its default sources, gave 7.59% on VDD; sign-off's figure below comes from the
bump plan.

Full sign-off
-------------

``signoff run signoff/porgy.toml -D build=build/porgy_r -j 12`` ran in a checkout of commit
738efc1 with the RTL and the solver's program generator of c129bd4, the RTL this database
was built from; the bench, its four runs and the sign-off configuration are 738efc1's. It
ran every check, in all three modes at SS, TT and FF, in 1 hour 38 minutes, and ended
``SIGNOFF FAIL porgy (not signed off): 19 passed; failed: rtl, structure, routing, ir, drc,
lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
faults``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, macros, crossings, corners, parasitics, sdc,
       constrained, exceptions
     - pass
   * - bench, coverage, mutants, gatesim
     - pass: four runs on the RTL, 99.65% lines and 98.84% branches, both mutant draws,
       and the bench on the synthesised and the final netlist from three random starts and
       from ones
   * - equiv
     - pass: the final netlist equals the synthesised one (with ``scan_en`` at 0)
   * - power
     - pass: 193.3 mW on the workload at TT (an estimate: the macros' power is what their
       Liberty states, and glitches are left out)
   * - goals
     - pass
   * - routing
     - fail: no open in 141,958 signal nets, 2,027 rule hits, most of them M2 end-of-line
       keep-outs (768), M3 spacing (380), M1 spacing (128), M2 end-of-line spacing (122),
       M4 keep-outs (103), V3 cut spacing (84) and shorts (155 on M2 to M4)
   * - record
     - error: ``runs/signoff.csv`` holds no figures yet
   * - antenna
     - not applicable: the kit has no antenna rules
   * - structure
     - fail: 11 constant outputs (``cor_tuser[1]``, ``mem_araddr[4:0]``,
       ``mem_arlen[7:3]``) and 16 unread inputs (bits 31:30 of each pixel of
       ``mem_rdata``) not listed; all follow from the interface, and are now listed
       under ``[[allow]]`` (passes on this netlist)
   * - rtl
     - fail: 4,838 of 24,496 registers and 686 of 3,003 macro inputs differ from the RTL,
       928 RTL registers have no partner; cause not settled
   * - lvs
     - fail: 75 shorts, VDD and VSS to signal nets among them
   * - drc
     - fail: 67 hits of 7 rules (M4.S.2 20, M4.AUX.3 14, V5.S 12, V4.S 10, M4.S.1 8,
       M6.S.2 2, M3.S.6 1)
   * - ir
     - fail: VDD 4.10% (28.7 mV at the apply's row buffer macros), VSS 2.97%, limit 3%
   * - electrical
     - fail: 1,489 pins over the 320 ps slew limit at SS (worst 1.341 ns), 55 outputs
       over their load limit (worst 45.7 fF against 23.0)
   * - clocks
     - fail: port skew 104.8 ps against 42.1 (24 of 662 port registers, SS); 230 clock
       pins over 60 ps of slew at TT
   * - slack
     - fail, below

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS ps
     - Setup endpoints
     - Hold WNS ps
     - Hold endpoints
   * - func SS
     - -480.9
     - 1,936
     - -227.4
     - 2,233
   * - func TT
     - -224.8
     - 121
     - -187.1
     - 2,890
   * - func FF
     - -88.4
     - 1
     - -163.7
     - 3,591
   * - mbist SS
     - -634.7
     - 2,119
     - -227.4
     - 1,059
   * - mbist TT
     - -388.8
     - 150
     - -187.1
     - 1,357
   * - mbist FF
     - -224.0
     - 30
     - -163.7
     - 1,854
   * - shift SS, TT, FF
     - met
     - 0
     - -227.4, -187.1, -163.7
     - 2,233, 2,891, 3,592

The worst setup path in ``func`` runs from ``u_moments.moment_rvalid`` to a clock gate's
enable, and in ``mbist`` from a reference bank's BIST pattern register to its write data;
the worst hold misses are scan inputs between chain neighbours on different branches
(``u_solver.moment_q[132]`` to ``u_moments.word_valid[37]``). Output hold on ``scan_out``
misses by up to 8.7 ps at FF.

The project's own checks on the same database: SLVT share 4.46% of 141,255 cells (pass),
scan flush of 16 chains through the final netlist (pass), MBIST 5,136 cycles (pass), the
floorplan check (pass, and its failing case fails), SRAM reserve (fail: reference banks 1
to 3 inputs at -88.8, -159.3 and -190.8 ps, moment macro 1 output at -12.5 ps), and the
four-state run on the final netlist (fail: unknown ``mem_araddr`` bits from 1,539 cycles
after reset; this RTL does not compile in Icarus, and the frozen RTL's run passes).
