Porgy test description
======================

Porgy has one clock, ``clk``, and three modes: functional operation, memory BIST at
speed and scan shift. Scan covers every flop of the block in 16 chains. The 21 SRAM
macros are tested by four March C- controllers, which are started and report through
the block's own streams, so memory test needs no pin of its own.

Figures name the database or run they come from:

- flow-8 is the only routed database (RTL of commit c129bd4 with flow-7's clock tree),
  judged by the full sign-off in a checkout of commit 738efc1
- flow-9 is the frozen RTL (commit a11ca27) through the clock tree and global routing
- the bench figures are those of the sign-off bench at commit ef21146, whose RTL is the
  frozen RTL with the wrappers' BIST registers per 16-bit group (commit 69c8da7). A
  figure that its logs do not give names the earlier run it comes from

Neither database is signed off. flow-8's sign-off ended in SIGNOFF FAIL, and flow-9 has
not been routed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - BIST selects
     - Entered by
     - Constraints
   * - ``func``
     - 841.7 ps (1.188 GHz)
     - 0
     - 0
     - releasing ``rst_n`` with ``scan_en`` low
     - ``porgy_func.sdc``
   * - ``mbist``
     - 841.7 ps
     - 0
     - 1
     - a configuration packet that writes 1 to ``COMMAND`` bit 0
     - ``porgy_mbist.sdc``
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - free
     - ``scan_en`` high and the tester's clock
     - ``porgy_shift.sdc``

The constraints hold each mode by case analysis. In ``func`` and ``mbist``, ``scan_en``
is 0. Each macro wrapper's select register ``bist_select_q`` is held at 0 in ``func``
and at 1 in ``mbist``. Because the register is a scan flop with only an inverted output,
the constraint is written on its QN pin (1 in ``func``, 0 in ``mbist``). In ``shift``
only ``scan_en`` is held, at 1, and the selects are left free.

``mbist`` is not entered from a pin. The select registers reset to 0 and follow the
controllers' enable, which is high only while a test runs. After every change of the
selects, the newly selected side keeps the macro's enable low for at least one edge
(four at the start of a test), so no access falls in the cycle of the change.

Capture between shifts runs with ``scan_en`` at 0, which gives the functional paths, or
the memory test paths where a pattern loads a select register with 1, so the ``func``
and ``mbist`` modes time it at 841.7 ps.

Scan
----

After synthesis every DFFHQN is swapped for its SDFH twin, and every SE pin joins
``scan_en``. The chains are stitched by location after global placement. The die is cut
into 16 strips, west to east, with the same number of flops in each. A chain runs north
through the west half of its strip and back south through the east half, in 21.6 um
steps, and within a step the flops of one clock gate follow each other. The two stages
of the reset synchronizer stay together in one chain, first stage ahead.

Strips go to chains in the order of their ``scan_in`` pins from west to east, which is
``scan_in[0]``, ``scan_in[10]`` to ``scan_in[15]``, then ``scan_in[1]`` to
``scan_in[9]``. Chain i always runs from ``scan_in[i]`` to ``scan_out[i]``.

SDFH has only an inverted output, so every stage inverts the shifted data. A chain with
an even number of flops passes data true, and one with an odd number inverts it. Pattern
generation must take this from the netlist of the delivered database.

Chains
~~~~~~

All scan pins are on the south edge on M5, at y = 0 um, each a 0.024 x 0.084 um shape.
The x positions are the pin centres in the flow-8 database, and flow-9 places every scan
pin at the same position. The flops' x range is that of flow-8.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` x um
     - ``scan_out`` x um
     - Flops' x um (flow-8)
     - Flops (flow-8)
     - Polarity (flow-8)
     - Flops (flow-9)
   * - 0
     - 187.596
     - 187.212
     - 10.6 to 56.9
     - 1,519
     - inverted
     - 1,567
   * - 10
     - 187.692
     - 185.868
     - 56.3 to 73.8
     - 1,520
     - true
     - 1,568
   * - 11
     - 187.788
     - 186.348
     - 73.9 to 101.5
     - 1,520
     - true
     - 1,567
   * - 12
     - 187.884
     - 186.636
     - 96.2 to 109.6
     - 1,519
     - inverted
     - 1,568
   * - 13
     - 187.980
     - 186.444
     - 109.0 to 151.6
     - 1,520
     - true
     - 1,567
   * - 14
     - 188.076
     - 187.116
     - 132.5 to 154.3
     - 1,520
     - true
     - 1,568
   * - 15
     - 188.172
     - 186.732
     - 154.1 to 171.1
     - 1,519
     - inverted
     - 1,567
   * - 1
     - 188.268
     - 186.156
     - 170.1 to 204.9
     - 1,520
     - true
     - 1,568
   * - 2
     - 188.364
     - 186.252
     - 204.4 to 233.9
     - 1,520
     - true
     - 1,568
   * - 3
     - 188.460
     - 186.828
     - 233.6 to 261.3
     - 1,519
     - inverted
     - 1,567
   * - 4
     - 188.556
     - 186.540
     - 260.6 to 282.2
     - 1,520
     - true
     - 1,568
   * - 5
     - 188.652
     - 186.060
     - 281.8 to 297.1
     - 1,520
     - true
     - 1,567
   * - 6
     - 188.748
     - 186.924
     - 295.9 to 324.2
     - 1,519
     - inverted
     - 1,568
   * - 7
     - 188.844
     - 185.964
     - 324.0 to 343.2
     - 1,520
     - true
     - 1,567
   * - 8
     - 188.940
     - 187.020
     - 342.6 to 357.5
     - 1,520
     - true
     - 1,568
   * - 9
     - 189.036
     - 185.772
     - 356.8 to 387.4
     - 1,520
     - true
     - 1,568

flow-8 has 24,315 scan flops and flow-9 25,081, so the longest chain is 1,520 and 1,568
flops, within one flop of the shortest (the specification allows 10%). The strips are
cut at global placement, and they overlap where detailed placement and repair moved
flops afterwards. The polarity column
is the scan flush simulation of the final flow-8 netlist (``scripts/scan_flush.py``),
which shifted a pattern through all 16 chains for 1,616 cycles at 10 ns and passed every
chain. The flow-9 polarities follow from its lengths by the rule above.

Since flow-12 the chains are reordered after the clock tree, by clock leaf, so that
neighbours in a chain share as much of the tree as they can; each chain keeps its strip
and its ports. Its first flop is the one whose clock lies nearest 10 ps before the
registers' mean arrival within 20 um of the stitched start, and its last flop the one
nearest 10 ps after it within 20 um of the stitched end (flow-17 on). Each scan port has a
buffer beside its pin from the stitch on. In flow-17 the reorder removed the buffers of
the scan outputs, 15 of which got a link buffer instead, and ``scan_out[1]`` hung on its
last flop's output net with no buffer; from flow-18 on the reorder keeps each port and
its buffer and moves only the input of the first cell after the old last flop, and in
flow-19 and flow-20 every scan port meets a buffer (sign-off's port buffer check). flow-20
(signed off at commit 8c24e5f) has 26,892
scan flops in chains of 1,680 flops (chains 0, 2, 6 and 13, data passed true) and 1,681
flops (the other twelve, data inverted), and the scan flush of its final netlist
shifted a pattern through all 16 chains and passed every chain.

Shift
~~~~~

Shift runs at 100 MHz (10 ns). ``scan_en`` reaches every scan flop and every clock
gate, about 25,000 pins, through a buffer tree of its own, built by location when the
chains are stitched: a BUFx4 leaf buffer for each 7.56 um square of sinks and a BUFx8
branch buffer for each 37.8 um square of leaves. flow-9 has 25,398 pins under 817 leaf
and 55 branch buffers, and flow-8 (flow-7's placement) 24,629 pins under 815 leaf and
56 branch buffers. The ``scan_en`` pin is on the south edge on M5 at x = 187.500 um.

Every clock gate is the kit's ICGx1 cell with ``scan_en`` on its SE pin. That holds for
the explicit ``porgy_clock_gate`` instances of the RTL, the controllers' own gates among
them, and for the gates that synthesis inserts, whose SE pins are joined to ``scan_en``
at the scan swap. With ``scan_en`` high every gate is open, so every flop sees the shift
clock. flow-8 has 314 gates and flow-9 317.

The ``shift`` mode gives the ports the same shares of the 10 ns period as the operating
modes give of 841.7 ps (40% outside the block for the scan ports). In the
flow-8 sign-off, setup in ``shift`` is met at every corner (3.20 ns of slack at SS).
Hold is not met: -227.4 ps at SS and -163.7 ps at FF on 2,233 and 3,592 endpoints,
mostly scan inputs between chain neighbours on different branches of flow-7's clock
tree, and output hold on ``scan_out`` misses by up to 8.7 ps at FF. A shift of the
flow-8 layout is therefore not reliable at any frequency. The sign-off of the first
routed run of flow-9 will replace these figures.

Memory BIST
-----------

Each controller (``porgy_mbist``) tests its group in parallel, one operation a cycle,
over the depth of its deepest macro. A macro shallower than that is enabled only for its
own addresses. Every macro sits in a wrapper that holds the BIST mux on each macro
input, registers for the BIST address, pattern and controls beside the macro, and a
comparator on the macro's registered read data, so the controller sends and collects
only narrow signals.

.. list-table::
   :header-rows: 1

   * - Controller
     - Group
     - Macro instances
     - Macro
     - Words
     - Cycles to done
   * - ``u_mbist_0``
     - 0
     - ``u_mesh.u_mesh0``, ``u_mesh.u_mesh1`` (warp mesh),
       ``u_sampler.g_source[0].u_source``, ``u_sampler.g_source[1].u_source``
       (source tiles)
     - fakeram7_256x32, fakeram7_128x64
     - 256, 128
     - 5,129
   * - ``u_mbist_1``
     - 1
     - ``u_sampler.g_ref[0]`` to ``[3].u_ref`` (reference banks)
     - fakeram_256x128
     - 256
     - 5,129
   * - ``u_mbist_2``
     - 2
     - ``u_moments.u_moment0`` to ``u_moment2`` (moment sums),
       ``u_apply.g_row[0]`` to ``[3].u_row`` (coefficient rows)
     - fakeram7_64x256, fakeregfile_128x64
     - 64, 128
     - 2,569
   * - ``u_mbist_3``
     - 3
     - ``u_grid.u_grid_a0`` to ``u_grid_a2``, ``u_grid.u_grid_b0`` to ``u_grid_b2``
       (coefficient grid)
     - fakeram_256x128
     - 256
     - 5,129

The macro itself is ``u_macro`` inside each wrapper instance. The cycles are those from
the edge that samples the start to the edge that raises the controller's done,
``20 * depth + 9``. In the bench's ``mbist`` run at d4c9082 a monitor on the
controllers' done outputs saw groups 0, 1 and 3 finish 5,130 cycles after the cycle of
the start pulse and group 2 after 2,570, which is the same count seen one edge later.
The sign-off bench at ef21146 logs only the whole test, so the count of each controller
is not re-measured after the wrapper change of commit 69c8da7.

Algorithm
~~~~~~~~~

The march is March C-, run once with a solid background and once with a checkerboard:

#. write 0 at every address
#. ascending, read 0 and write 1
#. ascending, read 1 and write 0
#. descending, read 0 and write 1
#. descending, read 1 and write 0
#. read 0 at every address

That is 10 operations a word per background. With the checkerboard, a write of 0 puts 0
into the even bits and 1 into the odd bits of an even address, and the opposite at an
odd address, so neighbouring bits of a word and the same bit of neighbouring addresses
hold opposite values. The comparator checks every read against the background of the
address read, in 16-bit groups, and the controller keeps a sticky fail flag for its
group.

Starting a test
~~~~~~~~~~~~~~~

A test is requested by a configuration packet on ``src_*`` (Porgy interface, sections
Stream words and Registers) that writes 1 to bit 0 of ``COMMAND`` (address 0x10B):

.. list-table::
   :header-rows: 1

   * - Word
     - ``src_tuser``
     - ``src_tdata``
     - ``src_tlast``
   * - header
     - 3'b010
     - 0x0000010B
     - 0
   * - data
     - 3'b010
     - 0x00000001
     - 1

The request waits for the end of the frame in progress (at once between frames), stops
new fabric reads and waits for every outstanding read to return. A stats frame in
progress is abandoned and flagged. The four controllers then start together, with
``src_tready`` low, and the block waits until all four are done. It sends one status
packet with the result and then runs the restart sequence of a reset. Registers keep
their values, but the current mesh is marked invalid, so a new mesh must be loaded
before stats run again (Porgy interface, sections Memory test and Reset and restart).

Result
~~~~~~

The result is word 2 of the status packet on ``cor_*`` (three words, ``cor_tuser`` =
3'b100, ``cor_tlast`` on the third):

.. list-table::
   :header-rows: 1

   * - Word 2 bits
     - Field
   * - 1
     - stats frame abandoned for a memory test, sticky
   * - 5
     - memory test done, sticky
   * - 6
     - memory test passed, valid with bit 5
   * - 11:8
     - failing groups, bit g for controller ``u_mbist_g``

A failing macro is located to its group by bits 11:8, and the table of groups above
names the macros behind each bit. The block does not report which macro of a group
failed. Every wrapper's compare result is combined into its controller's single fail
flag, and the wrappers' compare registers hold a mismatch only in the cycle after the
failing read, so a scan unload after the test does not show the macro either.

Measured
~~~~~~~~

The bench measures ``mbist_cycles`` from the last sign of activity before the test (the
request, the status packet of the frame in progress or the last outstanding fabric beat,
whichever is latest) to the memory test packet, and fails it outside 5,129 to 5,200 and
above the specification's 20,000.

.. list-table::
   :header-rows: 1

   * - Sign-off bench run at ef21146
     - Request
     - Word 2
     - ``mbist_cycles``
     - Request to packet
   * - ``mbist``
     - in the middle of a frame, stats frame running
     - 0x00000060 (done, passed)
     - 5,142
     - 6,271
   * - ``fabric_error``
     - during a stats frame, one stuck bit in coefficient row macro 2
     - 0x00000422 (abandoned, done, group 2 failing)
     - 5,142
     - 5,377
   * - ``mbist_fault``
     - between frames, four faults
     - 0x00000F20 (done, groups 0 to 3 failing)
     - 5,146
     - 5,146

At 1.188 GHz, 5,146 cycles are 4.33 us. The bench at d4c9082 and the bench of the
flow-8 sign-off (commit 738efc1 with the RTL of c129bd4) gave the same figures except in
the ``mbist`` run, which took 5,136 cycles and 6,330 from request to packet there, and
the project's own check of that run's figure passed on flow-8.

Injected faults
~~~~~~~~~~~~~~~

The ``mbist_fault`` run gives every group one fault. The macro models take the faults
from ``+ram_fault``, and each lies in a word that the run's traffic never uses, so only
the memory test sees it.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Fault
     - What it exercises
   * - 0
     - ``u_mesh.u_mesh0``
     - word 17, bit 19 stuck at 1
     - the upper of the two 16-bit compare groups of a 32-bit word
   * - 1
     - ``u_sampler.g_ref[3].u_ref``
     - word 254, bit 127 stuck at 0
     - the top bit of a 128-bit word near the top address
   * - 2
     - ``u_moments.u_moment0``
     - word 17, bit 3 stuck at 0
     - a 64-word macro in a group marched over 128 addresses
   * - 3
     - ``u_grid.u_grid_a1``
     - word 200, bits 2 and 3 read as their AND (a bridge)
     - a short between neighbouring bit lines, which only the checkerboard shows,
       because the solid background writes both bits alike

In the sign-off bench at ef21146 the status packet reports done, not passed, and failing
groups 1111 (word 2 = 0x00000F20), and the 768 pixels of the run's two frames still pass
their comparison. A monitor on the wrappers' compare outputs in the same run at d4c9082
saw exactly the four faulted macros mismatch, with group 2 done first. The sign-off
bench at ef21146 does not log the wrappers, so this is not re-measured. The
``fabric_error`` run adds a single stuck bit (``u_apply.g_row[2]``, word 113, bit 3 stuck
at 1) during a stats frame, and its packet names group 2 alone and flags the stats frame
abandoned.

Timing of the test
~~~~~~~~~~~~~~~~~~

The ``mbist`` mode is timed at 841.7 ps like ``func``. On flow-8 it misses setup by
634.7 ps at SS (a reference bank's BIST pattern register to its write data), 388.8 ps
at TT and 224.0 ps at FF. A test of the flow-8 layout at 1.188 GHz would therefore
report false failures. These paths rest on the kit's abstract SRAM models, so the
figures are estimates.
