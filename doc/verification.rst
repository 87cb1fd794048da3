Porgy verification
==================

We check the block at its ports against a bit-accurate reference model written from the
Porgy interface and the Porgy plan. The model is a Python package (``model/porgy``). The
testbench (``tb/porgy_tb.sv``) drives the source stream, serves the fabric port, and
compares every corrected pixel and every status packet with what the model expects. It
sees nothing inside the block.

Reference model
---------------

The model follows the plan's arithmetic step by step, in integers:

- ``stats.py``: warp position of each sample, the reference window of each tile with its
  truncation, the inside rule, the bilinear sample, the luma bin and the moment sums of
  each cell and bin, and the row bursts of a window split at 4 KB
- ``solver.py``: the fit and the temporal filter of one bin, in the solver's own
  fixed-point steps
- ``grid.py``: the next grid of a stats frame against the applied grid, kept bins, and the
  packing of grid words
- ``apply.py``: line coefficients (vertical interpolation and ramp), row words, and the
  pixel transform
- ``events.py``: configuration packets, shadow and active registers, the mesh swap, stats
  frame start and grid swap, line 0, early first words, dropped words and packets, the
  memory test, restart, and the status packets
- ``cases.py``: the runs below, written into ``tests/cases``
- ``checks.py``: checks of the formulas (identity mesh gives an identity fit, window
  truncation and clamping, 4 KB splits, ramp held at one half, event order)

The model has no clock. Which grid a frame uses depends on when the stats frame ends, so
the model gives each frame its output for every grid that the frame may use, and the
bench picks the one named by the grid count of the status packet before the frame. The
grid sequence itself is the model's: grid n of a run is the model's n-th grid, because a
frame that used any other grid fails its comparison.

Testbench
---------

One clocked process holds the whole bench, so the order of its checks within a cycle is
fixed.

- The source driver runs the command list of the run (configuration words, frames, waits,
  resets, loops that send frames until a grid is applied). It can leave random gaps
  between words. A reset starts a set number of cycles after its command and must meet
  what the command names: fabric reads outstanding, or a memory test in progress (requested
  and its packet not yet sent). A reset command that comes while the previous reset is
  still pending fails the run, so no reset is lost.
- The monitor takes the corrected stream, with random stalls of ``cor_tready`` where the
  run asks for them. It checks each pixel, its ``tuser[0]`` and ``tlast``, that a word
  holds while it waits, and every field of each status packet.
- The fabric model is an in-order AXI4 read slave with one ID. A burst is due after a
  random latency between half and one and a half times the run's mean, and a due beat is
  offered with a set probability in each cycle (one in four in the workload). It is reset
  by ``rst_n`` as ARESETn and then drops every outstanding read. It fails the run on a
  burst longer than 8 beats, unaligned, across a 4 KB boundary, outside the source or
  reference buffer, or leaving its frame row. One run answers one burst with SLVERR.
- The clock period comes from ``+period_ns`` (0.8417 ns by default). A watchdog ends a
  run that exceeds its cycle budget or moves no stream word for 60,000 cycles.
- The macro models take ``+ram_fault=TEXT:KIND:WORD:BIT``, several separated by commas.
  Every macro whose instance name contains ``TEXT`` reads bit ``BIT`` of word ``WORD``
  stuck at 0 (``sa0``) or 1 (``sa1``), or reads it and the bit above it both as their AND
  (``bridge``, a short between neighbouring bit lines). ``TEXT`` alone is bit 3 of word 17
  stuck at 1. The faults of a run lie in words that its traffic never uses, so only the
  memory test sees them.

Checks made in every run:

- every corrected pixel equals the model's for the grid that the status packets name,
  with the same ``tuser[0]`` and ``tlast``, and every accepted pixel leaves
- the latency from acceptance on ``src_*`` to the transfer on ``cor_*`` is one constant,
  at most 18 cycles, for every pixel that saw ``cor_tready`` high from 64 cycles before
  its acceptance until it left (64 cycles drain a full output buffer)
- status packets: three words with ``tuser = 3'b100`` and ``tlast`` on the third, frame
  count, grid count moving by at most one a frame, dropped packets, frame restart flag,
  mesh valid, stats running (on frames outside the loops that wait for a grid), fabric
  error and abandon flags, memory test bits
- outside samples and kept bins, summed over the packets of a stats frame, equal the
  model's at the packet where its grid is applied (the block spreads them over the packets
  sent while it runs)
- the first word of a frame is accepted only after the previous frame's status packet,
  except an early first word, which waits in the input register and leaves on ``cor_*``
  after that packet, no sooner than the constant latency
- in reset, ``src_tready``, ``mem_rready`` and ``mem_arvalid`` are low from the third edge
  at which ``rst_n`` is low, and ``cor_tvalid`` from the fourth, until two edges after the
  release

Runs
----

A stats frame sets a run's length: at one tile per cell it takes about 70,000 cycles
whatever the live traffic does, and the design costs about the same simulation time per
cycle busy or idle. The runs therefore carry their cases on as few stats frames as the
cases allow, five in all: two consecutive grids in ``workload`` (the ramp compounding
and the overrun rule need both), a whole grid and a dropped one elsewhere, and one grid
at two tiles a cell, and three more in ``error_grid``. Live frames are 96 by 16 pixels
unless noted. The sign-off's bench check counted 32.0 s of simulation for the six runs at
dff48f7 on a machine with two cores free, and 36.0 s at 52067df beside a routing run,
against its 40 s. A separate run for the kept-bin case took the first figure to 39.3 s,
so the case rides on the third stats frame of ``error_grid``. The review cases are those of the Porgy
design review.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Figure
     - Review case
   * - ``workload``
     - sustained traffic, source always valid and ``cor_tready`` always high, fabric at one
       beat per four cycles and 500 cycles mean latency, every pixel across two grid swaps
       with the ramp held at one half, so the applied coefficients compound as the plan
       says, line 0 and line 1 after each swap; while the first stats frame runs across
       many live frames, a new mesh, new buffer addresses, a new fit field and filter
       weight 160 are written, so the first grid uses the old fields and the second the
       new ones, filtered against the first; gives the activity for power
     - ``apply_cycles_per_pixel``, ``stats_cycles_per_pair``
     - O1, O2, O4, O5, R1
   * - ``mbist``
     - a memory test cut short by reset 3,500 cycles after its request, while groups 0, 1
       and 3 march and group 2 has finished and holds its result; reset 900 cycles into a
       frame with 30 fabric reads outstanding (the run fails if none are), no transfer in
       reset or at its edges, a source word waiting across the release, the rest of that
       frame dropped and flagged; a second memory test cut short 7 cycles after its request,
       in the controllers' settle wait with every macro selected, just before the mesh load
       and the stats frame below, which a controller still marching would corrupt; frames
       on the identity grid after each of these resets; a truncated frame (early first
       word); from there random gaps on ``src_*``, random stalls of ``cor_tready`` and slow
       address acceptance; a whole grid at two tiles by one a cell (the reciprocal of 24,
       cells that open and close across tiles) with a mesh that clamps at all four edges
       and a corner at four times the scale (11 windows truncated in x, 23 in y, 12 tiles
       with none), source rows across 4 KB (22 split bursts), lambda 0 (a flat cell has no
       solution) and filter weight 256; the configuration cases: a ``RAMP`` write before a
       first word and a ``LIVE_SIZE`` write after it in the middle of a line, ``RAMP`` and
       ``LIVE_SIZE`` written between the last line and the first word, 128 by 12 and 99 by
       10 frames (the odd width leaves a remainder in every column step), apply disabled,
       dropped status and reserved packets, an empty packet and an unlisted address; then
       a memory test requested in the middle of a frame by one packet running from
       ``CONTROL`` into ``COMMAND`` while a stats frame runs: abandon flag, all groups
       pass, frames after it use the identity grid, the mesh reloaded and stats started
       again
     - ``mbist_cycles``
     - E1, E2, E4, E6, R2, R3, R4, O5
   * - ``fabric_error``
     - SLVERR on one burst: the flag is reported and the stats frame's grid is dropped
       (grid count stays 0 when the stats frame ends); row buffer 2 has a stuck bit in a
       word that no line uses, and a memory test during a stats frame names group 2 alone
       and flags the frame abandoned; registers start from random values
       (``+verilator+rand+reset+2``, seed 10), so a controller that kept its power-up state
       through reset shows
     - ``mbist_cycles``
     - E2
   * - ``mbist_fault``
     - one fault in each group, each found by one part of the test only, and the packet
       names all four groups: a stuck bit in the upper half of a mesh word (the upper
       compare group), the top bit of a reference bank stuck at 0, an odd bit of an odd
       moment word stuck at 0 (a cell that the checkerboard alone never sets), and a
       bridge between bits 2 and 3 of a grid word, which only the checkerboard background
       shows
     - ``mbist_cycles``
     -
   * - ``packet_wait``
     - the next frame always offered while ``cor_tready`` is held low for 600 cycles after
       two, one and none of a frame's status words have left (96 by 8 frames), behind a
       frame cut after 11 pixels by an early first word (48 by 8), for 900 cycles across
       a memory test's packet, and for 6,000 cycles on the packet of the frame whose end
       starts a test; no source word may be accepted from a frame end to its packet's last
       word (with a test pending, to the test's packet), and every pixel leaves in order
       with its ``tuser[0]`` and ``tlast``
     - ``mbist_cycles``
     -
   * - ``error_grid``
     - a stats frame on a fabric with 1,500 cycles of read latency, abandoned by a
       ``COMMAND`` write between frames, with SLVERR on every beat after it (the test's
       packet must show the fabric error); then at 20 cycles of latency SLVERR on beats 50
       and 3,000 of one stats frame, each shown in the first packet offered 64 cycles or
       more after it and no flag without a new error, and that grid dropped; then a stats
       frame with lambda 0 and filter weight 256 on a source pair whose odd bin has a zero
       first, second or third pivot beside a fitted even bin, applied and compared pixel by
       pixel
     - ``mbist_cycles``
     -

Two cases are weaker than in the earlier twelve runs. Walking down inside a cell happens
only in a one by two tile stats frame that the memory test abandons, so it runs but is not
compared with the model. The grid case's constant fit is gone, since the second fit now
comes from other images; every pixel is still compared exactly.

Every run's source frame has cells with samples in every bin, in one bin only, and in two
bins alternating sample by sample (review case O3), and cells 16 to 31, which reuse the
moment slots of cells 0 to 15, leave bins 0 and 3 empty (review case E3).

Figures
-------

- ``apply_cycles_per_pixel``: within each frame, the cycles from the first to the last
  accepted pixel over the number of pixels less one, summed over the workload's frames
  (line ends included, frame gaps excluded).
- ``stats_cycles_per_pair``: the cycles between the source beats that end the first and
  the third quarter of each stats frame (2,880 source beats a stats frame), over the 11,520
  samples those beats carry. The fetch can run ahead of the sampler only by its source
  ring, so in the middle of a stats frame the source beat rate is the sampling rate.
- ``mbist_cycles``: from the last sign of activity before the test (the request, the
  status packet of the frame in progress or the last outstanding fabric beat, whichever is
  latest) to the memory test packet, or to the packet's first offer in a run that holds
  ``cor_tready``. The bench fails it outside 5,129 (the march) to 5,200, and above 20,000.
- ``latency_cycles``: the constant pixel latency. ``cycles``: the length of the run.

Mutants
-------

The sign-off's mutants check draws 30 mutants over the whole design and 20 in control
logic. On commit c129bd4 both draws pass with eight survivors. On commit e5a79ae, with
the reworked solver, they pass with seven: 1, 33, 94 (93 before), 105, 108, 112 and a new
one, 113. The solver's coefficient write (104 before) is no longer drawn. On commit
a11ca27 the draw is the same, with 1 and 33 numbered 0 and 32.

Mutant 7, bit 5 of the apply's column remainder stuck at 1 when a step does not wrap,
moves pixel positions only at widths whose remainder walk reaches a sum below the width
with that bit clear. None of the run widths did: 96 and 128 divide 49152, so their
remainder never carries, and at 112 the only such sum is 96. A 99-pixel frame, now in
the ``mbist`` run, catches it at pixel 17 of line 0 of that frame.

We found no legal input that makes any of the other seven change an output, so none has
a test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - 1, moments ``accepted`` inverted
     - The registered accept only reloads ``active_count`` and holds the datapath clock
       gate open. Inverted, it is high in every cycle that follows no accept, so the count
       never reaches zero and the gate stays open, as with 112.
   * - 33, row interpolator ``job == JOB_LINE`` with ``job[1]`` stuck at 0, where a
       finished division of line 0 starts the column step division
     - The end of the column start division also starts the step division, so the
       divider repeats both while line 0 is current. Both divide ``width``, which changes
       only in the wait state after an abort, and the abort stops the divider first. The
       column registers are rewritten with the values they hold, and the setup of line 1
       restarts the divider.
   * - 93, solver ``coeff_busy`` from ``result_full & result_fitted`` inverted
     - The filter finishes at most 24 cycles after a result, and the next bin's program
       reaches its first coefficient write 97 cycles after it starts, so the hold that
       the term raises is never needed.
   * - 104, solver coefficient write with ``write_back`` stuck at 1
     - The extra writes land in coefficients that are overwritten a cycle later or that
       the next program rewrites before it reads them.
   * - 105, warp node load of the sampler with ``load_busy`` stuck at 1
     - Mesh data outside a node load comes only after a clear cuts a load short, and it
       lands in a node that the next tile's nine reads overwrite first.
   * - 108, moments ``phase`` reset with ``reset_q`` stuck at 0
     - The restart pulse follows the end of reset by 4 cycles and clears ``phase``
       before any pair or solver read can arrive.
   * - 112, moments ``active_count != 0`` stuck at 1
     - It only keeps the datapath clock gate open. The extra clock edges reload values
       that are unchanged or unused, so it costs power only.

Each of the seven was applied to a copy of the RTL of c129bd4 and run through all 12
runs, and a hash of every output port in every cycle matched the design's. The same
comparison caught mutant 16 of an earlier draw, which the ``mbist_fault`` run now
catches too. The solver's interlock (93, 104) is therefore redundant logic.

Mutant 113, the reset term of a memory-test controller's clock enable stuck at 0 in the
first controller, is caught only by the ``fabric_error`` run, because that run starts from
random register values. With the mutant, reset clocks the controller only while it marches
or holds a request, and in that case the first gated edge in reset clears ``phase``,
``enable_q``, ``ce_q``, ``done`` and ``fail``. An idle controller keeps its state through
reset. From a start of zeros or of ones, the only state of an idle controller that differs
from reset is ``done`` and ``fail`` of a finished test. The sequencer reads them only from
the third cycle after ``mbist_start``, and by then the start has cleared both. No input
sequence therefore reaches a state in which the mutant changes an output, and no directed
test can catch it. It shows only from a power-up state that is not reachable, an idle
controller with ``enable_q`` set, whose group's BIST muxes then stay selected, so the
stats frame reads garbage (``stats frame 0: outside 23040 kept 384, the model has outside
473 kept 78``).

We checked this with SymbiYosys (``abc pdr``) on the clean and the mutated controller side
by side, with the clock gate taken as a clock enable, the same inputs and a copy of the
sequencer's read window. The macro selects and enables agree in every cycle, the address,
data and compare fields agree whenever a macro is enabled, and ``done`` and ``fail`` agree
inside the read window. This is proved from zeros and from ones. From an arbitrary start
the check fails on ``enable_q``, and without the read window it fails at step 5,131,
where a finished test's ``done`` is held through reset.

The catch rests on the seed: Verilator draws each register's start from a hash of its
name, and the flattened netlist's register numbers change with any RTL edit, after which a
given seed catches it only now and then. The seed is chosen again after an RTL change
and confirmed with the mutants check. At fb99d0b the mutants check's own bench, with
mutant 113 switched on, failed ``fabric_error`` at 7 of the seeds 1 to 60 (10, 12, 15,
30, 46, 48 and 52), each with ``stats frame 0: outside 23040 kept 384, the model has
outside 473 kept 78``, and passed it at seed 98. The run now takes seed 10, with which
the design without the mutant passes. ``fabric_error`` keeps its random start for this
catch, and because it is the only run in which a register that reset does not reach can
show.

What a directed test can reach is a controller that marches on through reset. We applied
a lost reset of ``phase`` by hand to each controller in turn. Without the memory tests cut
short by reset, all four runs passed from zeros, and only the grid controller was caught,
by the random start of ``fabric_error``. The ``mbist`` run now catches it in every
controller:

.. list-table::
   :header-rows: 1

   * - Controller
     - First failure in ``mbist``
   * - 0 (source tiles, mesh)
     - ``stats frame 0: outside 43481 kept 351, the model has outside 10859 kept 108``
   * - 1 (reference banks)
     - ``frame 90 (variant 6, grid 1) line 0 pixel 0: expected 0b62f077 last 0, got
       0e72689a last 0 first 1``
   * - 2 (row buffers, moments)
     - ``frame 0 (variant 3, grid 0) line 0 pixel 0: expected 1c865607 last 0, got
       00000000 last 0 first 1``
   * - 3 (coefficient grid)
     - ``frame 0 (variant 1, grid 0) line 0 pixel 0: expected 1c865607 last 0, got
       3fffffff last 0 first 1``

The draw of a11ca27 with the four runs passes with 28 of 30 (93%) over all modules and
16 of 20 (80%) in control logic, before and after the memory tests cut short by reset. The
survivors are 0, 32, 94, 105, 108 and 112, those above. On dff48f7 with the six runs the
draw passed with 28 of 30 (93%) and 15 of 20 (75%), with 113 among the survivors, since
seed 98 no longer reached its state. On 52067df, with seed 10, it passes with 28 of 30
(93%) and 16 of 20 (80%), and the survivors are 1, 32, 94, 105, 108 and 112.

Running
-------

From the project root::

  PYTHONPATH=model python3 -m porgy.checks    # model checks
  PYTHONPATH=model python3 -m porgy.cases     # regenerate tests/cases
  tests/run_bench.sh [NAME]                   # build and run every run, or those matching NAME

The script builds with Verilator in ``build/bench`` and prints each run's verdict, its
figures and its first failures. ``+verbose`` prints every frame and status packet.

``scripts/four_state.sh`` (``make check-four-state``) runs the RTL in Icarus with
four-state values and fails if a control output is unknown after reset. Icarus cannot
index a struct member in a loop or take a member of an array element, so the RTL keeps
such values in plain vectors.

The same script takes a netlist in place of the RTL (``FOUR_STATE_NETLIST``), but on a
netlist the run measures the simulator's pessimism more than the reset. On the frozen
RTL's synthesized netlist (flow-9) ``mem_arvalid`` goes unknown 2,240 cycles after the
reset ends, and on flow-8's final netlist ``mem_araddr[12]`` after 1,530. We traced both
to registers that do have a reset or are loaded before use in the RTL
(``u_fetch.walk_cell_sx[10:8]``, ``u_fetch.split_second``), whose next-state gates select
on the register's own unknown output, so the simulator keeps the unknown where every
real value gives 0. Releasing those three bits once, at one reset edge, makes the flow-9
netlist pass with the RTL's figures, and both netlists started with every flop at 0, and
again at 1, give port traces equal to the RTL's on all 10,088 cycles after reset. About
430 flops of the flow-9 netlist have next-state logic of that shape, so no set of added
resets would make the netlist run pass. The check of record is the RTL run, which passes.
