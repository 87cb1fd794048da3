flow-25
=======

flow-25 is the layout of the mended RTL with the tree step's gate clusters counting a clock
gate as two registers (67e030c). It ran as ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` in a clean checkout of 67e030c whose build folder held flow-24's
databases: the checksums of the synthesis, floorplan and placement inputs were those of
flow-24 (flow-23's databases), so the run began at the tree step and built the tree,
global and detailed routes, the ECO, GDS, views and sign-off anew. It routed clean, meets
timing in every mode and corner, and its only sign-off failures were those of a build
whose views and pending list were not yet committed (section Sign-off). The views,
record and an empty pending list were then committed from it, and the release run was
made on this build (release 1.1 record).

What the stages gave
--------------------

.. code-block:: text

   synthesis        122,738 cells (flow-23's database)
   [INFO FLW-0881] Cloned 263 of 318 clock gates into 1775 more, clusters of at most 20 registers (a gate counts as two) within 20 um.
   [INFO FLW-0890] Chain ends against the mean clock arrival of 442.9 ps (first/last flop, ps): -10/+4 -7/+8 -10/-7 -10/-1 -10/+8 -10/+4 -10/+6 -10/+10 -10/+9 -9/-2 -9/+14 -6/+8 -10/+8 -15/+11 -10/+4 -9/+4
   [INFO FLW-0898] Moved 18488 scan inputs and port links to their new predecessors, buffered 78 links (2 of them shorter than 30 um, from predecessors with under 50.0 ps of setup slack) and removed 0 buffers.
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/results/scan_chains.tsv.   (after the reorder)
   CLOCK flops           26925 sinks  insertion min  395.7 mean  442.9 max  500.3  spread  104.6 ps
   CLOCK two gates        5255 sinks  insertion min  427.0 mean  473.6 max  500.3  spread   73.3 ps
   CLOCK gates            2093 sinks  insertion min  373.3 mean  408.0 max  448.8  spread   75.5 ps
   SRAM lead over their flops at SS: min 53.3 mean 56.6 max 60.4 ps
   SRAM lead over their flops at FF: min 21.6 mean 27.2 max 30.9 ps
   [INFO RSZ-0032] Inserted 4907 hold buffers.
   worst slack max -41.9, worst slack min 14.9, tns max -276.3           (after the tree's repair)
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/results/scan_chains.tsv.   (end of the tree step, 13 min 22 s)
   [INFO GRT-0018] Total wirelength: 1210190 um, overflow 0 on every layer
   [INFO RSZ-0032] Inserted 237 hold buffers.
   [INFO FLW-0009] Clock clk slack 9.738                                  (global route, 26 min 35 s)
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/scan_chains.tsv.   (after global routing)
   Completing 100% with 0 violations.
   Elapsed time: 35:39.54[h:]min:sec. ... Peak memory: 37164300KB.     (detailed route, 14 threads)

The tree step gave what its trial on the same placement had given (flow-24 record,
section Trial): the same clusters, spread and hold buffers. Global routing ended at
+9.7 ps in the flow's timing (flow-24: +0.2).

ECO
---

.. code-block:: text

   [INFO FLW-0901] Before the ECO, slow: setup WNS 18.7 ps TNS 0.0 ns, hold WNS 6.1 ps TNS 0.0 ns.
   [INFO FLW-0901] Before the ECO, fast: setup WNS 113.4 ps TNS 0.0 ns, hold WNS -2.3 ps TNS -0.0 ns.
   [INFO FLW-0930] 1 drivers of 2 pins over the slew limit changed to a faster flavour.
   [INFO FLW-0925] 5 cells on hold paths changed to a slower flavour.
   [INFO FLW-0931] 0 registers that still missed hold changed to R.
   [INFO FLW-0924] 6 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, fast: setup WNS 113.4 ps TNS 0.0 ns, hold WNS 0.7 ps TNS 0.0 ns.
   [INFO FLW-0902] After the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations, 511 register clock pins over 60 ps.

The last count is the flow's own, at SS; the sign-off's clock slew limit is judged at TT.

Clock slew
----------

A timer session on the routed database at TT (sign-off's ``func`` SDC, the route's SPEF),
over every register clock pin and every clock gate's output net: no register clock pin
over 60 ps (worst 50.5 ps, ``u_egress.buffer[8][0]``, on an ICGx4 with 16 registers),
and no gate output net over 50.5 ps. In flow-24 eight clones of the datapath gates on 15
to 17 gates had 75 to 86 ps; the worst clone on gates now has 46.4 ps
(``u_moments.u_datapath_gate.u_icg_clone_82``, 8 gates). The sign-off agrees: worst
register clock pin 50.488 ps at TT, 0 of 26,925 over.

Sign-off
--------

``make signoff`` at 67e030c ran with flow-24's views and pending list still committed:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail views/porgy_ss.lib: 1647 entries differ from build/porgy/views/porgy_ss.lib: ...
           fail views/porgy_ff.lib: 1594 entries differ from build/porgy/views/porgy_ff.lib: ...
   PASS  electrical   25 of 25 items passed, 1028 s
   PASS  slack        72 of 72 items passed, 1042 s
   FAIL  clocks       20 of 21 items passed, 2098 s
           fail pending/*: nothing fails under the pending row porgy:clocks: remove the row
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL porgy (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

Both failures say that the committed files were flow-24's: the models differ from this
build's, and the pending row for flow-24's clock pin has no miss left under it. Every
other check passed. The views (LEF and both models), ``runs/signoff.csv`` from this run
and an empty pending list were then committed, and the release run judged the build
again from a clean checkout of that commit (release 1.1 record).

Figures of this sign-off (``runs/signoff.csv`` holds them):

.. code-block:: text

   setup  +14.8 ps at SS, +89.9 at TT, +115.7 at FF, every mode (shift +3,220 ps at SS)
   hold   +6.0 ps at SS, +7.3 at TT, +3.0 at FF, every mode
          (SS, TT: scan_in[8] to u_apply.column0[132]; FF: scan_in[5] to u_apply.column1[199])
   clocks mean insertion 375.8 / 282.2 / 228.5 ps (SS / TT / FF); port registers within
          27.9 of 42.1 ps (u_egress.count[1], early); no register clock pin over 60 ps at TT
          (worst 50.5 ps)
   electrical  worst slew 313.0 ps at SS (limit 320), worst load 10.7 fF (limit 23.04)
   size   122,738 cells at synthesis, 116,557 without buffers and ties, 132,201 placed,
          58.3% utilization, 947,791 um of wire, 1,347,742 vias
   power  199.4 mW on the workload at TT (macros 134.0, clock 25.0, leakage 3.0)
   IR     VDD 2.16% (15.1 mV), VSS 1.57% (11.0 mV)
   bench  9 of 9 (27.1 s), coverage 99.68% lines and 98.87% branches, mutants 28 of 30
          and 16 of 20; DRC, LVS, routing, equivalence and gate simulation pass

Own checks
----------

``make signoff`` ran them after the sign-off on the same build:

.. code-block:: text

   PASS slvt_share: 9.06% of 132201 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)
   PASS four_state: rtl
   PASS scan_flush: 16 chains, 0 failures
   PASS mbist_cycles: 5142 cycles (limit 20000)
   PASS bist_copies: 177 select, 312 pattern and 312 expected flops in 21 wrappers, 696 above one of each

Each self-test failed as it should, the floorplan check and its failing case passed, and
the four SDC views passed views-sdc-check and its self-test. ``make views-check`` on the
models: 12 arcs within 1.0 ps. ``make pictures`` drew the README's pictures from this
build.
