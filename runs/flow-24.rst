flow-24
=======

flow-24 is the first whole layout of the mended RTL with the one-pass synthesis and the
scan reorder's fix (cde2af8). It ran as ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` in a clean checkout of cde2af8 whose build folder held flow-23's
databases: the checksums of the synthesis, floorplan and placement inputs were those of
flow-23's commit, so the run began at the tree step. The ECO, GDS, views and sign-off were
then run again at 72f8685, whose flavour ECO also swaps a capturing register that still
misses hold, on a copy of that build folder (``make finish views``, then ``make signoff
NUM_CORES=7 SIGNOFF_FLAGS=--record``).

It routed clean and meets timing in every mode and corner, the scan chains flush, and every
check of the sign-off passes but one: one register clock pin has 75.1 ps of slew at TT
against 60. It is not signed off. Release 1.0.1 (flow-21, the RTL before the mends) stays
the current release.

What the stages gave
--------------------

.. code-block:: text

   synthesis        122,759 cells, 39,530.1 um2 (flow-23's database)
   placement        worst slack max -3.3 (flow-23's database)
   [INFO FLW-0890] Chain ends against the mean clock arrival of 445.8 ps (first/last flop, ps): -10/+2 -9/+7 -10/-8 -10/-2 -10/+8 -10/-0 -10/-3 -9/+5 -13/+2 -13/-11 -11/+12 -8/+6 -11/+6 -6/+10 -9/+2 -10/+2
   [INFO FLW-0898] Moved 18370 scan inputs and port links to their new predecessors, buffered 93 links (3 of them shorter than 30 um, from predecessors with under 50.0 ps of setup slack) and removed 0 buffers.
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/results/scan_chains.tsv.   (after the reorder)
   CLOCK flops           26925 sinks  insertion min  396.4 mean  445.8 max  532.5  spread  136.1 ps
   CLOCK two gates        5255 sinks  insertion min  427.0 mean  484.6 max  532.5  spread  105.5 ps
   [INFO RSZ-0032] Inserted 5159 hold buffers.
   worst slack max -50.4, worst slack min 14.3, tns max -383.3          (after the tree's repair)
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/results/scan_chains.tsv.   (end of the tree step, 13 min 15 s)
   [INFO GRT-0018] Total wirelength: 1211534 um, overflow 0 on every layer
   [INFO RSZ-0032] Inserted 172 hold buffers.
   [INFO FLW-0009] Clock clk slack 0.184                                  (global route, 25 min 08 s)
   [INFO FLW-0888] 16 scan chains with 26925 flops follow build/porgy/scan_chains.tsv.   (after global routing)
   Completing 100% with 0 violations.
   Elapsed time: 36:40.51[h:]min:sec. ... Peak memory: 36430632KB.     (detailed route, 14 threads)

The tree step ended as flow-23's (-50.4 ps, 5,159 hold buffers): the fix moved one link
of 18,370 and buffered 93 links instead of 94. Global routing ended at +0.2 ps in the
flow's timing (flow-23: +12.2).

ECO
---

At cde2af8 the flavour ECO ran to its end (flow-22's crash in the timer is gone since the
registers are chosen before any is swapped):

.. code-block:: text

   [INFO FLW-0901] Before the ECO, slow: setup WNS 17.3 ps TNS 0.0 ns, hold WNS -18.8 ps TNS -0.0 ns.
   [INFO FLW-0901] Before the ECO, fast: setup WNS 99.1 ps TNS 0.0 ns, hold WNS -13.0 ps TNS -0.0 ns.
   [INFO FLW-0926] 0 registers short of setup changed to a faster flavour.
   [INFO FLW-0925] 17 cells on hold paths changed to a slower flavour.
   [INFO FLW-0901] After the ECO, fast: setup WNS 99.1 ps TNS 0.0 ns, hold WNS -8.5 ps TNS -0.0 ns.
   [INFO FLW-0902] After the ECO: 0 setup and 1 hold endpoints, 0 slew and 0 capacitance violations, 483 register clock pins over 60 ps.

The endpoint left is the first register of chain 11, behind ``scan_in[11]`` and its port
buffer (BUFx2, already R): the path has no cell that a slower flavour could slow. The
kit's SDFHx1 needs the least hold time on SI as R. With the register swapped from L to R
in a timer session on this database (sign-off's ``func`` SDC, SPEF of the route), its
slack went from -2.60 to +0.23 ps at FF and from 6.08 to 10.57 ps at SS; SL gave -7.39 at
FF. 72f8685 adds that step to the ECO:

.. code-block:: text

   [INFO FLW-0931] 1 registers that still missed hold changed to R.
   [INFO FLW-0924] 18 cells changed flavour, none moved or resized.
   [INFO FLW-0901] After the ECO, slow: setup WNS 17.3 ps TNS 0.0 ns, hold WNS 0.3 ps TNS 0.0 ns.
   [INFO FLW-0901] After the ECO, fast: setup WNS 99.1 ps TNS 0.0 ns, hold WNS -5.6 ps TNS -0.0 ns.

The flow's own constraints leave scan_en free and read hold 8 ps worse at FF on this
path than sign-off's modes.

Sign-off
--------

At cde2af8 (the ECO without the register step), on the first build folder:

.. code-block:: text

   OPEN  slack        68 of 72 items passed, 1691 s
           fail hold/func/FF: -0.002601 ns (at least 0), scan_in[11] to u_grid.ri_rdata[51]$_DFFE_PP_/SI; 1 of 57716 endpoints miss
   OPEN  clocks       16 of 20 items passed, 3115 s
           fail slew/func/TT: 75.091 ps (at most 60), u_solver.u_mac.valid_i$_SDFF_PP0_/CLK; 1 of 26925 pins over
   SIGNOFF FAIL porgy (not signed off): 25 passed; failed: electrical, record; open: slack, clocks, rebuilt; not applicable: frozen, antenna, levels, faults
   PASS scan_flush: 16 chains, 0 failures

(electrical and record failed only because their pending rows no longer had a miss.)

At 72f8685, on the copy with the new ECO:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 1325 s
           fail pending/*: nothing fails under the pending row porgy:electrical: remove the row
   FAIL  slack        72 of 73 items passed, 1336 s
           fail pending/*: nothing fails under the pending row porgy:slack: remove the row
   OPEN  clocks       16 of 20 items passed, 2587 s
           fail slew/func/TT: 75.091 ps (at most 60), u_solver.u_mac.valid_i$_SDFF_PP0_/CLK; 1 of 26925 pins over
   FAIL  record       0 of 1 items passed, 0 s
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL porgy (not signed off): 25 passed; failed: slack, electrical, record; open: clocks, rebuilt; not applicable: frozen, antenna, levels, faults

That run still had flow-22's pending list: slack, electrical and record failed only
because their rows no longer had a miss, and rebuilt stayed open since the committed
views were flow-20's. The views (LEF and both models), the record and the pending list
were then renewed from this build, and the sign-off was run once more on it (section
Sign-off at the commit of the views).

Figures of the 72f8685 sign-off (``runs/signoff.csv`` holds them):

.. code-block:: text

   setup  +8.6 ps at SS, +83.4 at TT, +105.4 at FF, every mode (shift +3,214 ps at SS)
   hold   +10.6 ps at SS, +5.3 at TT, +0.2 at FF, every mode
   clocks mean insertion 373.0 / 279.7 / 226.4 ps (SS / TT / FF); port registers within
          25.4 of 42.1 ps; one register clock pin over 60 ps at TT (75.1 ps)
   electrical  worst slew 298.7 ps at SS (limit 320), worst load 10.8 fF (limit 23.04)
   size   122,738 cells at synthesis, 116,557 without buffers and ties, 132,511 placed,
          58.3% utilization, 948,753 um of wire, 1,348,490 vias
   power  199.4 mW on the workload at TT (macros 134.0, clock 25.0, leakage 3.0)
   IR     VDD 2.16% (15.1 mV), VSS 1.43% (10.0 mV)
   bench  9 of 9 (29.7 s), coverage 99.68% lines and 98.87% branches, mutants 28 of 30
          and 16 of 20; DRC, LVS, routing, equivalence and gate simulation pass

The clock pin left
------------------

``u_solver.u_mac.valid_i`` is the only register on the net of
``u_solver.u_datapath_gate.u_icg_clone_1``, an ICGx5 that the tree step's gate cloning
gives to every clone that drives other gates. This clone drives 15 gates and the one
register over about 20 x 11 um, 31.8 fF in all, and its output reaches 75.1 ps at TT
(107.0 at SS). In a timer session on the routed database at TT: ICGx5 as SL 67.4 ps;
with its source buffer as SL as well 67.4; with the 15 gates it drives as R 65.8 ps;
ICGx6p67DC 56.1 ps; ICGx8DC 48.2 ps. No flavour alone brings it under 60 ps, and the
larger gates are 2.592 um wide against 1.188, so they need placement and routing: either
an ECO that routes again, or the tree step sizing a clone that drives gates by its load
(the rule now takes ICGx5 whatever the load). Neither has been run.

The same timer session at TT, over every clock gate's output net, shows that this clone
is one of eight alike. The ICGx5 clones of the solver's and the moments' datapath gates
that drive 15 to 17 gates reach 75.4 to 86.3 ps on their gates' clock pins (the moments'
clone 54: 86.3 ps on 16 gates); every clone with 9 gates or fewer stays under 47.3 ps,
as do all ICGx4 gates on 16 to 19 registers (48.0 ps at most). The sign-off judges the
registers' clock pins only, so seven of the eight do not show there, but their slow
edges feed the registers behind two gates. The tree step's cluster rule counts a gate
like a register, though a gate's clock pin loads 1.5 to 2.3 fF against a register's
0.4 to 0.5; counting gates by their load, or a larger gate for such clusters, is the
change that this run points to.

Own checks
----------

``make signoff`` at 72f8685 ran them after the sign-off on the same build:

.. code-block:: text

   PASS slvt_share: 9.08% of 132511 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)
   PASS four_state: rtl
   PASS scan_flush: 16 chains, 0 failures
   PASS mbist_cycles: 5142 cycles (limit 20000)
   PASS bist_copies: 177 select, 312 pattern and 312 expected flops in 21 wrappers, 696 above one of each

Each self-test failed as it should, the floorplan check and its failing case passed, and
the four SDC views passed views-sdc-check and its self-test. ``make views-check`` on the
models: 12 arcs within 1.0 ps.

Sign-off at the commit of the views
-----------------------------------

``signoff run signoff/porgy.toml -D build=<the 72f8685 build>/porgy -j 8`` from a clean
checkout of a334e61, which commits this build's views, its record (``runs/signoff.csv``
from the 72f8685 run) and a pending list with the clock pin alone:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   25 of 25 items passed, 1344 s
   PASS  slack        72 of 72 items passed, 1354 s
   OPEN  clocks       16 of 20 items passed, 2715 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN porgy (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

It took 45 min 36 s. No release run was made, since a release allows nothing open.

Trial: gates weighed by load in the tree step
---------------------------------------------

After the sign-off, the tree step alone (``make cts``) ran again on flow-24's placement
database, in a checkout of fc6f849 whose ``split_sinks`` in the tree step's gate cloning
counted a clock gate as two registers and a register as one against the cluster limit
of 20 (five lines; not committed). Both tree-step databases were then timed at SS with
placement parasitics and ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-24
     - trial
   * - clock gates after cloning
     - 2,083
     - 2,093
   * - worst clock slew at a gate's output net
     - 122.9 ps (u_moments.u_datapath_gate.u_icg_clone_84, 17 gates)
     - 68.5 ps (an ICGx4 on 16 registers; the worst clone on gates 68.5 ps, 9 gates)
   * - clones of the datapath gates on 15 to 17 gates, slew
     - eight, 104.8 to 122.9 ps
     - none
   * - flops' clock spread
     - 136.1 ps
     - 104.6 ps
   * - flops behind two gates, late against all flops
     - 38.8 ps on average
     - 30.7 ps
   * - hold buffers of the tree step
     - 5,159
     - 4,907
   * - worst setup after the tree step's repair (flow's report)
     - -50.4 ps
     - -41.9 ps

At the tree step the change removes the overloaded clones and improves every other figure
measured. It has not been routed or signed off, so the head's flow keeps the rule of
flow-24; the next build applies it and is judged again at global routing.
