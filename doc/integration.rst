Porgy integration notes
=======================

Porgy is the camera-switch color and exposure matcher of the ISP, one per chip. It is a
flat ASAP7 block with one clock at 1.188 GHz, a source stream in on the west edge, the
corrected stream out on the east edge, a 256-bit AXI4 read master to the camera memory
fabric on the north edge, and clock, reset and test pins on the south edge. Its ports,
registers and packets are specified in the Porgy interface, and its test modes in the
Porgy test description.

Figures name the database or run they come from. flow-25 is the current routed database:
the mended RTL, built by ``make signoff`` at commit 67e030c from flow-23's placement
(Porgy README, section Targets and results). The bench figures are those of its
sign-off's bench. The SRAM macros are the
kit's abstract models, so every figure of power, IR drop and macro timing below is an
estimate.

Outline and pins
----------------

The die is 390.96 x 195.48 um and the core 388.8 x 193.32 um, from (1.08, 1.08) to
(389.88, 194.40), in flow-8 and flow-9 alike. After routing, cells and macros take
43,385 um2, 58% of the core (flow-8).

Pins on the north and south edges are on M5 and those on the west and east edges on M4.
Each is a 0.024 x 0.084 um shape at the die edge, on a 0.096 um pitch. The pin script
gives each group its edge and a region taken from the floorplan's columns, and the pin
placer chooses the positions inside it, so they can change from one placement to the
next. flow-9 keeps every pin's edge and layer and the positions of the ``src_*`` and
south-edge pins, but moves ``mem_*`` and ``cor_*`` pins within their group's span. The
abstract of the delivered database gives the positions to use.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position um (flow-8, pin centres)
   * - ``src_*``
     - 38
     - west
     - M4
     - y 84.396 to 87.948
   * - ``cor_*``
     - 38
     - east
     - M4
     - y 84.492 to 87.948, and ``cor_tuser[1]`` at y 19.596
   * - ``mem_araddr[39:5]``, ``mem_arlen[2:0]``
     - 38
     - north
     - M5
     - x 127.884 to 153.996
   * - ``mem_araddr[4:0]``, ``mem_arlen[7:3]`` (constant 0)
     - 10
     - north
     - M5
     - x 35.532 to 53.004
   * - ``mem_arvalid``, ``mem_arready``
     - 2
     - north
     - M5
     - x 144.876 and 145.740
   * - ``mem_rvalid``, ``mem_rready``, ``mem_rresp``, ``mem_rlast``
     - 5
     - north
     - M5
     - x 133.356 to 139.212
   * - ``mem_rdata``
     - 256
     - north
     - M5
     - x 130.956 to 158.700
   * - ``clk``
     - 1
     - south
     - M5
     - x 187.404
   * - ``rst_n``
     - 1
     - south
     - M5
     - x 187.308
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - south
     - M5
     - x 185.772 to 189.036

Some outputs are constant and some inputs unread, as the interface implies:
``mem_araddr[4:0]`` and ``mem_arlen[7:3]`` are always 0 (reads are 32-byte aligned bursts
of at most 8 beats), ``cor_tuser[1]`` is always 0 (the block sends no configuration
packet), and bits 31:30 of each pixel in ``mem_rdata`` are not read.

Macros, halos and keep-outs
---------------------------

The 21 macros stand on the die's long edges and on the west edge, with their M4 signal
pins facing logic channels inside the core. Every macro has a 1.08 um halo, which keeps
rows and the rails clear of its pins, and the narrow gaps between neighbouring macros
are blocked for placement (five blockages). The macro placement is the same in flow-8
and flow-9:

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Edge
     - x um
     - y um
   * - warp mesh (fakeram7_256x32)
     - 2
     - west, north half
     - 1.08 to 9.44
     - 110.40 to 194.40
   * - source tiles (fakeram7_128x64)
     - 2
     - north
     - 164.82 to 181.54
     - 151.20 to 194.40
   * - reference banks (fakeram_256x128)
     - 4
     - north
     - 183.70 to 283.84
     - 110.40 to 194.40
   * - moment sums (fakeram7_64x256)
     - 3
     - north and east
     - 300.38 to 389.88
     - 100.80 to 194.40
   * - coefficient rows (fakeregfile_128x64)
     - 4
     - south
     - 285.84 to 333.44
     - 1.10 to 34.70
   * - coefficient grid (fakeram_256x128)
     - 6
     - south
     - 33.44 to 180.79
     - 1.10 to 85.10

Signals route on M1 to M7 (the router uses M2 and up) and the supply mesh covers the
whole block on M8 and M9, so chip signals cannot cross the block. The block's keep-outs
all lie inside its die.

Power
-----

The block has one supply, VDD with VSS. Its grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width um
     - Pitch um
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps between the macros
     - 0.12
     - 5.4
   * - M5
     - vertical straps over each macro, dropped onto its M4 supply stripes
     - 0.12
     - 1.35
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - sparse straps joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh
     - 1.6
     - 5.4
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6
     - 5.4

The M9 straps are the block's supply pins: 72 for VDD and 72 for VSS, each 1.6 um wide
and running from y = 1.071 to 194.409 um. The first VSS strap starts at x = 2.28 um and
the first VDD strap at x = 4.98 um, and each net repeats every 5.4 um (flow-16 to flow-25 and the
views committed from flow-25). flow-13 had half as many, at 10.8 um.

Bumps
~~~~~

The block is fed from the chip's bumps straight down onto its M9 straps. The plan puts
each rail's bumps on a 50 um grid with a 16 um pad over each bump. VDD bumps are at
x = 25 + 50i um (i = 0 to 7) and y = 25 + 50j um (j = 0 to 3), 32 in all, and VSS bumps
25 um east of them, at x = 50 + 50i um (i = 0 to 6) on the same rows, 28 in all. For the
IR analysis each bump feeds the M9 straps of its net under its pad, at three points 6 um
apart along each strap. ``scripts/bump_sources.tcl`` writes these feed points from the
floorplan into ``signoff/porgy.sources.toml`` (324 for VDD, 264 for VSS), and ``make
power-sources`` checks that the committed file belongs to the floorplan. The chip must
place the block's bumps at these positions, or the IR figures below do not apply.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the workload run in ``func`` at TT, flow-25 draws 199.4 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - macros
     - 134.0
   * - clock tree
     - 25.0
   * - sequential cells
     - 23.9
   * - combinational cells
     - 16.5
   * - total
     - 199.4
   * - of which leakage
     - 3.0

The macros' share is what their Liberty states together with the specification's figures
(3 mW for each 256x128 or 64x256 macro, 1.5 mW for each smaller one), and glitches are
left out, so the total is an estimate.

At that power, with ideal supplies at the feed points, the static drop in flow-25 is
15.1 mV (2.16%) on VDD and 11.0 mV (1.57%) on VSS. The specification allows 3% per rail. The
block's sign-off holds its own drop, from the feed points down to the cells, to that 3%.
The drop of the package and the bumps adds to the block's at chip level. The Porgy plan
sets no split of the 3% between the chip and the block, so that share must be set with
the chip's power plan.

Clock
-----

``clk`` is 841.7 ps (1.188 GHz) in ``func`` and ``mbist`` and 10 ns in ``shift``, with
25 ps of setup and 8 ps of hold uncertainty in every mode. Timing uses 5% derates on
cells and wires and 10% on the macros' arcs and setup times, whose views are typical
only. The tree is built from the ``clk`` pin on the south edge with LVT buffers, routed
on M5 and above, and stops at the cloned clock gates and the buffers of the free-running
clusters. The SRAM clock pins are tapped from the register tree so that each macro is
clocked ahead of the flops beside it, by 53.3 to 60.4 ps at SS and 21.6 to 30.9 ps at FF
(flow-25 after the tree step, placement parasitics). A clone of a clock gate drives at most
20 registers within 20 um, a gate among its loads counting as two.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay below is the mean clock arrival at the block's registers, each
register taken midway between its early and late arrival. It is the same in every mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - flow-25, routed, extracted (sign-off)
   * - SS
     - 375.8 ps
   * - TT
     - 282.2 ps
   * - FF
     - 228.5 ps

The flops' arrivals spread over 104.6 ps at SS after the tree step (placement
parasitics), set by the registers behind two clock gates (30.7 ps late on average). Every
one of the 662 port registers is inside the sign-off's window of 42.1 ps around the mean;
the worst, ``u_egress.count[1]``, is 27.9 ps early at SS (flow-25 sign-off). No register
clock pin is over 60 ps of slew at TT (worst 50.5 ps). The block's worst hold slack is
+3.0 ps at FF, from ``scan_in[5]`` to the first register of chain 5, and +6.0 ps at SS
(flow-25 sign-off): flat timing at the chip that reads hold a few ps worse than the block
alone will show that path.

Port budgets
~~~~~~~~~~~~

Each port's external delay counts from the register nearest the block's mean clock
arrival at every corner, so the block's budgets assume that the neighbouring registers
are clocked at that arrival. The chip's tree must treat the ``clk`` pin as a sink with
the block's insertion delay and balance the neighbours against it. Every input is driven
by a BUFx4_ASAP7_75t_L and every output loaded with 3 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, ``func`` and ``mbist``
     - Inside the block
     - Outside the block, ``shift``
   * - ``mem_*``
     - 547.1 ps (65%)
     - 294.6 ps
     - 6.5 ns
   * - ``src_*``, ``cor_*``
     - 336.7 ps (40%)
     - 505.0 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 336.7 ps (40%)
     - 505.0 ps
     - 4.0 ns
   * - ``rst_n``
     - at most one period (841.7 ps) to the synchronizer, no hold check
     -
     - at most 10 ns

The figures are maximum delays. Every minimum delay is 0, so a path into a port must be
at least as long as the amount by which its launching register's clock leads the block's
mean arrival.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes a two-stage synchronizer
and then a registered fan-out stage in each unit, and every other flop has a synchronous
reset or none. It must therefore be held low for at least four cycles with ``clk``
running, and ``scan_en`` must be 0. ``rst_n`` is also the fabric port's ARESETn, so the
chip must reset the fabric side of the port with it, which drops the reads that were
outstanding.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
     - After the release
   * - ``src_tready``
     - low from the second rising edge of ``clk`` at which ``rst_n`` is low
     - low during the restart sequence (identity fill of both coefficient sets, 192
       cycles, and line 0). The first word waiting across the release was accepted 367
       rising edges of ``clk`` after the first one at which ``rst_n`` is high (``mbist``
       run of the sign-off bench at ef21146). Configuration
       packets are then accepted, and pixel words are dropped until the first word of a
       frame
   * - ``cor_tvalid``
     - low one cycle after ``src_tready``
     - low until the first pixel of the first frame leaves, 16 cycles after it was
       accepted
   * - ``mem_arvalid``
     - low from the same edge as ``src_tready``, and a waiting request is withdrawn
     - low until a complete mesh has been loaded and a frame has started with stats
       enabled
   * - ``mem_rready``
     - low from the same edge as ``src_tready``
     - no beat of a read issued before the reset may arrive, since the fabric side has
       dropped those reads
   * - ``src_tvalid``, ``cor_tready``, ``mem_arready``, ``mem_rvalid``
     - ignored, no transfer completes
     - as in operation
   * - ``scan_out``
     - the last flop of each chain
     - the last flop of each chain

Registers take their reset values, so every field that differs from its reset value, and
the mesh, must be written again after a reset (Porgy interface, section Reset and
restart). A reset of Porgy alone cuts the packet or line in progress. On ``cor_*`` the
words after the cut are lost, and the cut line or status packet ends without its
``tlast``. On ``src_*`` the next configuration word is taken as a header, so the rest of
a cut packet would be written as a new one (a cut mesh packet can write ``LIVE_SIZE`` or
any other register, or request a memory test). The chip must therefore reset the
source's and the sink's stream interfaces with ``rst_n``, or have the source start a new
packet after a reset of the block. The bench's ``mbist`` run resets the block 900 cycles
into a frame with 30 fabric reads outstanding and checks these outputs in reset and at
its edges.

Fabric port
-----------

The read master issues INCR bursts of 1 to 8 beats of 32 bytes with a single ID, each
within one row of one frame and split at 4 KB boundaries (Porgy interface, section Fabric
reads). The block has no write channels and drives only the read address and read data
signals of the interface table. The integration ties the rest:

.. list-table::
   :header-rows: 1

   * - Signal
     - Tie
   * - ARSIZE
     - 3'b101 (32 bytes a beat)
   * - ARBURST
     - 2'b01 (INCR)
   * - ARID
     - 0
   * - ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION, ARUSER
     - not set by the interface. The block makes only plain reads of frame buffers, so
       these take the fabric's values for such a read
   * - RID, RUSER
     - not read. Data must return in order, which one ID gives
   * - AWVALID, WVALID
     - 0 (no write channels)

A response other than OKAY on ``mem_rresp`` sets the fabric error flag of the status
packet, and the grid of that stats frame is dropped.

The fabric is expected to grant one beat per four cycles on average, with a mean read
latency of up to 500 cycles. At that rate the stats hold their planned rate: the bench's
workload run, whose fabric offers a due beat with a probability of one in four each
cycle after a latency of 250 to 750 cycles, measures 3.054 cycles a sample pair
(sign-off bench at ef21146). A slower fabric slows the stats but leaves them correct.

Streams
-------

The latency from the cycle in which a pixel word is accepted on ``src_*`` to the cycle
in which it is first offered on ``cor_*`` is a constant 16 cycles while ``cor_tready`` is
high, in every run of the sign-off bench at ef21146 (and in the flow-8 sign-off's bench).
The ISP's bypass path must match these 16 cycles. The latency is the same with apply
disabled, and the specification bounds it at 18 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
     - Run
   * - apply, cycles a pixel
     - at most 2
     - 2.000
     - ``workload``, sign-off bench at ef21146
   * - stats, cycles a sample pair
     - 2 to 4
     - 3.054
     - ``workload``, sign-off bench at ef21146
   * - 1920x1080 stats frame
     - 3.5 to 7.0 ms
     - 5.33 ms (3.054 cycles x 2,073,600 pairs at 841.7 ps)
     - ``workload``, sign-off bench at ef21146
   * - pixel latency
     - constant, at most 18 cycles
     - 16
     - every run, sign-off bench at ef21146

One pixel every two cycles at 1.188 GHz carries the 594 MHz pixel rate of 4K60 with
blanking. ``src_tready`` is low in the cycle after each accepted pixel, so the source
must not expect back-to-back pixels, and configuration words are accepted in consecutive
cycles.

Test hook-up
------------

Scan uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge, with
``clk`` at 100 MHz from the tester during shift. ``scan_en`` also opens every clock gate,
so the chip must hold it at 0 in operation and in memory test. ``scan_out`` carries the
last flop of each chain in operation, and the chip ignores it there. Chain lengths,
polarities and pin positions are in the Porgy test description.

Memory BIST has no pins. A test is started by a configuration packet on ``src_*`` and
reported by a status packet on ``cor_*``, so the chip's test access must be able to
send one packet into the source stream and read one status packet from the corrected
stream. The test takes 5,142 to 5,146 cycles from the last activity to the result
(``mbist``, ``fabric_error`` and ``mbist_fault`` runs of the sign-off bench at ef21146),
with ``src_tready`` low throughout.

Views
-----

``make views`` writes the hand-off views from the routed database of the build into the
build's ``views`` folder. The abstract and the two port timing models are also kept in
``views/`` of the repository, written from run flow-25 (commit 67e030c), and the
sign-off's rebuilt check compares them with those that make views writes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``porgy.gds``
     - chip assembly and chip DRC and LVS. The fakeram macros are abstract in the kit
       and have no layout, so their cells in the GDS are empty
   * - abstract LEF
     - ``views/porgy.lef``
     - chip floorplan, placement and routing: outline, pins and obstructions
   * - Liberty
     - ``views/porgy_ss.lib``, ``views/porgy_ff.lib``
     - chip timing of the ports in ``func`` at SS (setup) and FF (hold). ``mbist`` has
       the same port budgets, and ``shift`` is timed flat with the views below
   * - netlist without supply pins
     - ``porgy.v``
     - chip simulation, and flat timing with the SPEF. A gate-level simulation that
       starts from unknown register values can lose ``mem_arvalid`` and ``mem_araddr``
       to unknowns held by ``u_fetch.walk_cell_sx[10:8]`` and ``u_fetch.split_second``,
       whose next-state gates select on their own unknown output (Porgy verification
       notes, section Running). Start those three bits at 0 or 1
   * - netlist with supply pins
     - ``porgy.pg.v``
     - chip LVS and power analysis
   * - SPEF
     - ``porgy_ss.spef``, ``porgy_ff.spef``
     - flat timing of the block's own paths. The kit's extraction rules hold one process
       corner, so both files are the same extraction
   * - SDC, ``func``
     - ``porgy_func.sdc``
     - operation at 841.7 ps, with ``scan_en`` at 0 and every SRAM on the functional
       side of its BIST mux
   * - SDC, ``mbist``
     - ``porgy_mbist.sdc``
     - memory test at 841.7 ps, with ``scan_en`` at 0 and every SRAM on the BIST side
   * - SDC, ``shift``
     - ``porgy_shift.sdc``
     - scan shift at 10 ns, with ``scan_en`` at 1
   * - SDC, ``bist_switch``
     - ``porgy_bist_switch.sdc``
     - entry to and exit from a memory test at 841.7 ps, with ``scan_en`` at 0 and the
       BIST selects free. The paths from each select to its macro's address, write
       enable and data pins have two cycles

The SDC files hold the block's constraints by mode, for flat timing and for checking the
chip's budgets against the block's. Each is written by the timer from the routed database
once the mode's constraints have run there as in the sign-off, with the SPEF read first
and the clock propagated. It therefore holds plain numbers and the names of the ports,
pins, cells and library cells of ``porgy.v``, and sources no file. Times are in ps and
capacitances in fF, the units of the kit's Liberty. The port delays count from the clock
pin of one register, given as ``-reference_pin``, so the chip's timer must time the
block's own tree with its SPEF. That register is chosen with both corners loaded, as the
one nearest the block's mean clock arrival at SS and at FF alike, so one file serves
both corners. The last line of each file sets on-chip variation, which the derates
assume.

The kit's clock gates (ICG) have a condition on their falling arc from CLK to GCLK
which, while SE is held at 1, also disables the arc that has no condition. A timer that
reads the kit's Liberty as it is therefore passes no clock through any gate in
``shift`` and leaves the registers behind the gates untimed. The sign-off removes that
condition from its copies of the sequential Liberty, and ``make views`` writes the same
copies at SS and FF into ``views/liberty`` of the build. The chip's timer needs them, or
the same change, for ``shift``.

``make views-sdc-check`` reads each SDC alone onto ``porgy.v`` in a fresh OpenSTA
session, with the kit's Liberty at SS, the mended sequential groups and the macros'
Liberty. It fails on a ``source`` command, a path into the repository or the sign-off
tool, any warning or error while the file is read, and any unconstrained endpoint.
``make views-sdc-check-selftest`` shows it failing on a copy of ``porgy_func.sdc`` with
a ``source`` line and on one that names a pin the netlist does not have.
