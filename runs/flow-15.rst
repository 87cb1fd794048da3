flow-15
=======

A new clock tree and a denser top grid, built to global route and judged there, with
``make global_route NUM_CORES=8`` from the scripts of d5975f2 and 1f92327 (before two
comment edits). The synthesis netlist and the placement are flow-13's: the floorplan's
only change is on M8 and M9, which placement does not read, and the placed database came
out the same.

Clock tree
----------

flow-13's tree was about 600 ps deep at SS: nine root levels to 2,094 gates and cluster
buffers, 639 balancing buffers, and two more levels that the tree builder put below each
of the 1,001 gated and cluster nets of at most 20 registers. The fabric port lost about
50 ps of its input budget to the derates on that depth. The tree step now:

- builds the tree on ``clk`` alone (``-clk_nets clk``), so it stops at the gates and
  cluster buffers, which drive their registers directly and are sized by register count
  (ICGx2, x3, x4 and BUFx2, x3, x4 for up to 6, 12 and 20 registers);
- splits a gate's registers down to single outliers: flow-13 left up to four on one
  clone, and leaf nets of two registers 80 um apart reached 185 ps of clock slew at SS
  (seven clock pins over sign-off's 60 ps at TT);
- renames, in the scan reorder, the old chain-end nets that keep a port's name
  (``FLW-0913``, eight of them), and ties the supply pins of every cell added since the
  floorplan at the end of the tree step (``FLW-0910``).

.. code-block:: text

   [INFO FLW-0881] Cloned 270 of 317 clock gates into 1853 more, clusters of at most 20 registers within 20 um.
   [INFO FLW-0882] Put 6611 free-running flops behind 642 cluster buffers.
   [INFO CTS-0010]  Clock net "clk" has 2254 sinks.
   [INFO RSZ-0032] Inserted 1846 hold buffers.
   worst slack max -44.5
   worst slack min 13.6
   CLOCK flops           26892 sinks  insertion min  393.7 mean  449.1 max  567.0  spread  173.3 ps
   CLOCK free-running     6611 sinks  insertion min  393.7 mean  432.9 max  479.1  spread   85.4 ps
   CLOCK one gate        15026 sinks  insertion min  406.4 mean  435.5 max  473.9  spread   67.5 ps
   CLOCK two gates        5255 sinks  insertion min  416.8 mean  508.3 max  567.0  spread  150.2 ps
   CLOCK gates            2170 sinks  insertion min  367.6 mean  415.1 max  508.9  spread  141.3 ps
   CLOCK srams              25 sinks  insertion min  367.7 mean  385.5 max  462.5  spread   94.8 ps
   CLOCK SRAMs lead the flops by 63.6 ps on average

.. list-table::
   :header-rows: 1

   * - After the tree step (SS, placement parasitics)
     - flow-13
     - flow-15
   * - flops' mean insertion
     - 602.8 ps
     - 449.1 ps
   * - spread: free-running, one gate, two gates
     - 89.4, 62.9, 59.3 ps
     - 85.4, 67.5, 150.2 ps
   * - two-gate flops against the flops' mean
     - 3.8 ps early
     - 59.2 ps late
   * - hold buffers
     - 7,803
     - 1,846
   * - setup, hold after repair
     - -76.9, +1.7 ps
     - -44.5, +13.6 ps

The shorter tree takes 154 ps off the mean insertion and three quarters of the hold
buffers, and setup after repair is 32 ps better. One group got worse: the flops behind
two gates (a unit gate over register-bank gates) now come 59 ps after the mean, since
the unit gate's clone drives the bank gates' clock pins directly and adds a whole gate
stage, which the tree builder, stopping at the unit gate, does not see. Their spread
sets the flops' spread (173 ps against 93). Moving each unit gate's clock pin up the tree
by one stage for each 25 ps of lag was tried on the same placement: it moved 116 clock
pins up to five stages, put their wire on the trunk nets, and the flops spread over
305 ps, so it was dropped. The next
change of the tree step is to give the unit gates their lead another way, for example
smaller clusters and stronger cells for the unit-gate clones, or the bank gates behind
a gate of their own on the trunk; it needs a tree step of its own (21 minutes).

Where the two-gate lag comes from, read from the tree step's database: a unit gate's
clone (an ICGx2 for its one to four sinks) took 22 to 49 ps from its clock pin to its
output, driving bank gates spread over its cluster, and each bank gate 19 to 44 ps more.
A second tree step (trial G, same placement) gives the clones that drive gates an ICGx5:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1406 hold buffers.
   worst slack max -42.9
   worst slack min 14.1
   CLOCK flops           26892 sinks  insertion min  392.9 mean  446.4 max  555.8  spread  162.9 ps
   CLOCK free-running     6611 sinks  insertion min  392.9 mean  432.5 max  479.1  spread   86.2 ps
   CLOCK one gate        15026 sinks  insertion min  404.9 mean  434.9 max  469.8  spread   64.9 ps
   CLOCK two gates        5255 sinks  insertion min  418.4 mean  496.8 max  555.8  spread  137.4 ps

The two-gate flops come 11.5 ps earlier (50.4 ps after the flops' mean), and 440 fewer
hold buffers are needed. That is kept (71c6b50), but most of the lag stays. The global-route figures below are those of the first tree step, without it.

Power grid
----------

flow-13's VDD dropped 3.39% (23.7 mV at ``sram_clock_buffer_0``, 296.0 32.7 um), in the
south-east between the VDD bumps at x = 275 and 325 um, where the apply's row buffers
draw their current. Only one M9 strap of VDD lay under the bump at 275 um and one or two
under each of the others, and M8 carried the current sideways to them at a 10.8 um
pitch. M8 and M9 now run at 5.4 um (1.6 um straps 1.1 um apart, inside the deck's 2 um
width and 1 um spacing for wide metal), so each pad covers two or three straps of its net
and M8 has twice the section. Neither layer carries signals (the route stops at M7).

The drop was estimated before committing, with OpenROAD's static solver, the sign-off
run's instance powers (from its workload) and the feed points of each floorplan
(``scripts/bump_sources.tcl``: 324 for VDD against 156). This is an estimate, not the
sign-off check, and at placement it leaves out the tree's cells:

.. list-table::
   :header-rows: 1

   * - Database
     - Grid
     - VDD drop
   * - flow-13 final (calibration)
     - M8 and M9 at 10.8 um
     - 23.7 mV, 3.39% (sign-off: 23.7 mV, 3.39%)
   * - flow-13 placement
     - M8 and M9 at 10.8 um
     - 20.5 mV, 2.92%
   * - flow-15 placement
     - M8 and M9 at 5.4 um
     - 10.9 mV, 1.56%

The denser top mesh about halves the drop.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665142        318539           47.89%             0 /  0 /  0
   M3             1254425        549647           43.82%             0 /  0 /  0
   M4             1461882        393118           26.89%             0 /  0 /  0
   M5             1545034        236256           15.29%             0 /  0 /  0
   M6             1242244        206279           16.61%             0 /  0 /  0
   M7             1252256         27925            2.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1270391 um
   [INFO FLW-0911] The setup repair after global routing took 534 s.
       final |       0 |    2290 |      228 |      6 |   158 |    +0.1% |  -38.524 |   -16828.3 |     -338.3 |   1176 | u_apply.out_data\[28\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 419 hold buffers.
   [INFO FLW-0009] Clock clk slack -39.105

.. list-table::
   :header-rows: 1

   * - At global route (flow constraints, SS and FF)
     - flow-13
     - flow-15
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,352,415 um
     - 1,270,391 um
   * - setup
     - -62.5 ps
     - -39.1 ps
   * - hold after repair
     - +4.7 ps (485 buffers)
     - +15.0 ps (419 buffers)

The route would start from a better place than flow-13's: no overflow, 6% less wire,
23 ps more setup slack and hold met with its margin. It was not started, since the
two-gate flops' lag spreads the flops over 173 ps and would likely cost the port skew
window, and a detailed route (about three hours) and its ECO did not fit the session.

What was not done
-----------------

No detailed route, no extraction and no sign-off: the figures above are the flow's own
estimates with placement and global-route parasitics, and the IR figures are estimates
by the flow's solver. The clocks check (port skew window, clock pin slew) has not been
run on this tree.
