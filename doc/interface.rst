Porgy interface
===============

Porgy corrects the shown camera's pixel stream toward the other camera during a zoom
transition. It takes the source stream on ``src_*``, sends the corrected stream on
``cor_*`` and reads the half-resolution copies of both cameras' previous frames over
the fabric port ``mem_*``. Everything here is seen at the ports. The arithmetic that
turns the inputs into the output is in the plan (Porgy plan, Arithmetic).

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - 1.188 GHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - active-low reset, asynchronous to ``clk``, also ARESETn of the fabric port
   * - ``src_tvalid``, ``src_tready``
     - in, out
     - 1, 1
     - west
     - source stream handshake
   * - ``src_tdata``
     - in
     - 32
     - west
     - stream word
   * - ``src_tuser``
     - in
     - 3
     - west
     - bit 0 first word of a frame, bits 2:1 packet type
   * - ``src_tlast``
     - in
     - 1
     - west
     - last word of a line or of a packet
   * - ``cor_tvalid``, ``cor_tready``
     - out, in
     - 1, 1
     - east
     - corrected stream handshake
   * - ``cor_tdata``, ``cor_tuser``, ``cor_tlast``
     - out
     - 32, 3, 1
     - east
     - as on ``src_*``
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1, 1
     - north
     - AXI4 read address handshake
   * - ``mem_araddr``
     - out
     - 40
     - north
     - byte address, 32-byte aligned
   * - ``mem_arlen``
     - out
     - 8
     - north
     - beats minus one (at most 7)
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1, 1
     - north
     - AXI4 read data handshake
   * - ``mem_rdata``
     - in
     - 256
     - north
     - one beat, eight 32-bit pixels, lowest address in bits 31:0
   * - ``mem_rresp``, ``mem_rlast``
     - in
     - 2, 1
     - north
     - response (0 OKAY) and last beat of a burst
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains

The read master issues INCR bursts of 32-byte beats with a single ID. ARSIZE (5),
ARBURST (INCR) and ARID (0) are tied by the integration and are not ports.

Stream words
------------

.. list-table::
   :header-rows: 1

   * - ``tuser[2:1]``
     - Packet
     - Words
   * - 0
     - pixel
     - ``{2'b00, R[9:0], G[9:0], B[9:0]}``; ``tuser[0]`` marks the first pixel of a frame,
       ``tlast`` the last pixel of a line
   * - 1
     - configuration
     - a header word ``{16'h0000, address[15:0]}``, then data words written to
       ``address``, ``address + 1`` and so on; ``tlast`` on the last word
   * - 2
     - status
     - three words, sent by Porgy on ``cor_*`` only
   * - 3
     - reserved
     - dropped

Configuration, status and reserved packets carry ``tuser[0] = 0``. Configuration
packets are consumed and never appear on ``cor_*``. Status and reserved packets that
arrive on ``src_*`` are dropped and counted. A packet may arrive anywhere between two
stream words, also inside a line. A configuration packet of only a header word writes
nothing.

A frame is ``live_height`` lines of exactly ``live_width`` pixels, each ended by a pixel
word with ``tlast``. Other line lengths are not allowed. The frame ends with the
``tlast`` of its last line. There is no end-of-frame mark on the stream.

Pixel words leave on ``cor_*`` in the order they came, with the same ``tuser[0]`` and
``tlast``, corrected as the plan describes. The upper two bits of a pixel word are
ignored and sent as zero.

Registers
---------

Addresses are word addresses in the configuration packet. Every register below is a
shadow register. A write takes effect at the next first word of a frame (``tuser[0]``)
that is accepted after it, except ``COMMAND``, which acts at once, and the mesh, which
is written straight into the next mesh memory. Bits not listed are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 to 0x0BA
     - ``MESH``
     - ``[15:0]`` x, ``[31:16]`` y
     - none
     - node ``row * 17 + column`` of the next warp mesh, signed Q12.4 reference
       pixels
   * - 0x100
     - ``LIVE_SIZE``
     - ``[12:0]`` width, ``[27:16]`` height
     - 3840, 2160
     - live frame, width 48 to 4096 pixels, height 8 to 4095 lines
   * - 0x101
     - ``STATS_TILES``
     - ``[3:0]`` across, ``[11:8]`` down
     - 10, 9
     - tiles a grid cell, 1 to 10 across and 1 to 9 down
   * - 0x102, 0x103
     - ``SRC_BASE``
     - ``[31:5]`` of 0x102, ``[7:0]`` of 0x103 as address bits 39:32
     - 0
     - source half-resolution frame
   * - 0x104, 0x105
     - ``REF_BASE``
     - as ``SRC_BASE``
     - 0
     - reference half-resolution frame
   * - 0x106
     - ``STRIDE``
     - ``[15:0]`` source, ``[31:16]`` reference
     - 7680, 7680
     - bytes a row, a multiple of 32 (the low five bits are ignored)
   * - 0x107
     - ``FIT``
     - ``[15:0]`` lambda, ``[31:16]`` minimum count
     - 256, 16
     - regularization in Q12.4 squared codes, fewest samples a bin needs
   * - 0x108
     - ``FILTER``
     - ``[8:0]`` weight
     - 64
     - temporal filter weight, Q0.8 (256 takes the new fit whole)
   * - 0x109
     - ``RAMP``
     - ``[8:0]`` ramp
     - 256
     - fade-out ramp, Q0.8 (0 leaves pixels unchanged)
   * - 0x10A
     - ``CONTROL``
     - bit 0 stats enable, bit 1 apply enable
     - 1, 1
     - apply enable 0 passes pixels unchanged at the same latency
   * - 0x10B
     - ``COMMAND``
     - bit 0 memory BIST
     - 0
     - write 1 to request the memory test

A write to an address that is not listed is ignored. A mesh write to node 186 (the last)
marks the next mesh complete, and a write to any other node marks it incomplete. A swap
leaves the next mesh incomplete until node 186 is written again.

Status packet
-------------

Porgy sends a status packet on ``cor_*`` after the last pixel of every frame, and once
after each memory test. It holds three words with ``tuser = 3'b100`` and ``tlast`` on
the third. Counters saturate. Those of word 0 count since the last restart, and those
of word 1 since the previous status packet. Samples outside and kept bins are counted
also in a stats frame whose grid is dropped. Flags marked sticky clear when a status
packet is sent.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[15:0]``
     - frames ended since the last restart
   * - 0
     - ``[31:16]``
     - grid count: grids applied since the last restart, which is the grid that the next
       frame uses (0 is identity)
   * - 1
     - ``[15:0]``
     - samples outside the fetched window or the reference frame
   * - 1
     - ``[23:16]``
     - bins that kept their coefficients (too few samples or a pivot that is not
       positive)
   * - 1
     - ``[31:24]``
     - packets dropped on ``src_*`` (status and reserved types)
   * - 2
     - bit 0
     - fabric error, sticky
   * - 2
     - bit 1
     - stats frame abandoned for a memory test, sticky. It appears in the first status
       packet sent after the abandon, which is the packet of the frame whose end starts
       the test, or the memory test's own packet when the request comes between frames
   * - 2
     - bit 2
     - stats frame running
   * - 2
     - bit 3
     - current mesh valid
   * - 2
     - bit 4
     - frame restart: words discarded after a restart, or a first word that came before
       the last line had ended, sticky
   * - 2
     - bit 5
     - memory test done, sticky
   * - 2
     - bit 6
     - memory test passed (with bit 5)
   * - 2
     - ``[11:8]``
     - memory test failing groups, bit per controller

Frame events
------------

Normal operation runs as follows.

#. The first word of frame k is accepted. All shadow registers become active at once.
   If no stats frame is running and stats are enabled, the next mesh becomes current if
   it is complete, and a stats frame starts if the current mesh is valid. The stats
   frame takes the mesh, buffer addresses, strides, tile counts, fit fields and filter
   weight at this point and keeps them to its end, whatever is written later.
#. Each line is corrected with coefficients prepared during the line before it. The
   first word of a line waits (``src_tready`` low) only if that line's coefficients are
   not ready.
#. The last line of frame k ends. If the running stats frame has finished its grid, the
   grid becomes the applied one (unless a fabric error was seen in that stats frame, in
   which case it is dropped) and the stats frame ends. A grid that is not finished yet
   is applied at the end of the first frame after it finishes.
#. Line 0 of frame k + 1 is prepared from the applied grid, using the shadow values of
   ``RAMP`` and ``LIVE_SIZE``. If either is written before the first word of frame k + 1,
   line 0 is prepared again and that word waits until it is done.
#. The status packet of frame k is sent after its last pixel. The first word of frame
   k + 1 is not accepted before the status packet has been sent.

So all 96 cells of a grid use one mesh, one frame pair and one set of fields, and every
line of a frame uses one grid and one ramp.

A first word of a frame that arrives before the last line has ended ends the frame in
progress. Because ``src_tready`` comes from a flop, the word is taken into the input
register and waits there, with ``src_tready`` low, while the frame-end events run (steps
3 and 4) and the status packet is sent. It enters the block after them, as the first
word of the new frame, and leaves after the status packet. Its latency is the constant
plus that wait. The frame restart flag is set.

Pixel words that arrive after the last line of a frame has ended and before the next
first word are dropped, and the frame restart flag is set.

Reset and restart
-----------------

``rst_n`` must be held low for at least four cycles with the clock running. It passes a
two-stage synchronizer. From the second rising edge of ``clk`` at which ``rst_n`` is
low, ``src_tready``, ``mem_rready`` and ``mem_arvalid`` are low, and so is
``cor_tvalid`` one cycle later, so no transfer completes on any port while the block is
in reset. A read request that was waiting is withdrawn, which AXI4 allows in reset.
Words inside the block are lost. ``rst_n`` is also the fabric port's ARESETn, so the
fabric drops the reads that were outstanding.

A reset cuts the packet or line in progress on both streams. On ``cor_*`` the words
after the cut are lost, and a cut line or status packet ends without its ``tlast``. On
``src_*`` the next configuration word after the reset is taken as a header, and the
block cannot tell the rest of a cut packet from a new one, so the rest of a cut mesh
packet would be written as a new packet to ``LIVE_SIZE``, any other register or
``COMMAND``. The chip must therefore reset the source's and the sink's stream
interfaces with ``rst_n``, or have the source start a new packet after a reset of the
block.

After reset, and after each memory test, a restart sequence runs before ``src_tready``
rises: both coefficient sets are written with identity (192 cycles), the stats state,
the moment valid bits and the grid count are cleared, the current mesh is marked
invalid, and line 0 is prepared. Porgy then accepts configuration packets at once but
drops pixel words until the first word of a frame. Stats wait until a complete mesh has
been loaded and a frame has started. Registers keep their values across a memory test
and take their reset values after reset.

Memory test
-----------

Writing 1 to ``COMMAND`` bit 0 requests the memory test. A request made while another
is pending is ignored. The request waits for the end of the frame in progress (at once
between frames), stops new fabric reads, and waits for every outstanding read to
return. Between frames a fabric read request can still start at the two rising edges
after the one that accepts the ``COMMAND`` word. It belongs to the abandoned stats frame,
and the test waits for it. A stats frame in progress is abandoned and
flagged. The four controllers then test all 21 macros at the clock rate, with
``src_tready`` low. Each runs March C- with a solid and a checkerboard background, one
operation a cycle, over its deepest macro, so the test takes 20 x 256 + 9 = 5,129 cycles,
and the status packet follows within 5,200 cycles of the last read's return (the 20,000
cycles of the requirements are the bound). The result is sent in a status packet, which
shows the current mesh invalid (word 2 bit 3 is 0), and the restart sequence follows.
A first word that waits in the input register when the test starts enters after the
restart as the first word of a frame.

Latency and throughput
----------------------

The latency from the cycle in which a pixel word is accepted on ``src_*`` to the cycle
in which it is first offered on ``cor_*`` is a constant of at most 18 cycles while
``cor_tready`` is high. Porgy accepts a pixel word at most every second cycle. It
sustains that rate across line ends in lines of at least 91 pixels, since a line's
first word is accepted no earlier than 182 cycles after the first word of the line
before. ``src_tready`` is registered, so it can't depend on
the word offered in the same cycle. It is low in the cycle after a pixel word is
accepted, at a line's first word until that line's coefficients are ready, and between
frames until the status packet has been sent and line 0 is ready. Otherwise
configuration words are accepted in consecutive cycles.

Stats read both half-resolution frames at one sample pair per ``STATS_CYCLES`` cycles
when the fabric delivers one beat per four cycles on average with a mean read latency up
to 500 cycles.

Fabric reads
------------

Each read is a burst of 1 to 8 beats within one row of one frame. Source tile rows are
two beats and reference window rows up to eight. A row that would cross a 4 KB boundary
is split in two bursts there (a source row can cross when the stride is not a multiple of
64 bytes). No burst leaves its frame's buffer: source reads lie in
``[SRC_BASE, SRC_BASE + height * STRIDE)`` of the stats frame and reference reads
likewise. The order of bursts is free. A response other than OKAY sets the fabric error
flag. The beat is used as received, and the grid of that stats frame is dropped at its
end.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Mesh memories
     - configuration writes, stats reads, the swap
     - writes go only to the next mesh and reads only to the current one. The swap
       happens only at a frame start with no stats frame running. A mesh word accepted
       after that frame's first word goes to the new next mesh.
   * - Moment slots
     - accumulator read-modify-write, solver reads
     - each sample is added exactly once whatever the stalls. A sample that hits the
       cell and bin of the sample before it sees that sum. The solver reads a slot only
       after it has closed, and the accumulator reopens a slot only after the solver
       has released it.
   * - Coefficient sets
     - solver writes of the next set, solver and row interpolator reads of the applied
       set, the swap, the identity fill
     - the swap happens only at a frame end after the solver's last write. The identity
       fill runs alone in the restart sequence.
   * - Row buffers
     - row interpolator writes, apply reads
     - a buffer is written only after the apply has finished the line that used it.
   * - Fabric port
     - source rows and reference rows of several tiles
     - the order is free; data returns in order with one ID.
   * - Registers
     - a configuration write and a frame start
     - a write accepted before the first word of a frame applies to that frame.
       Between the last line and the first word, writes to ``RAMP`` and
       ``LIVE_SIZE`` also prepare line 0 again.
   * - Whole block
     - a memory test and live traffic
     - the test waits for the frame to end and for reads to return, and holds the
       source stream while it runs.
   * - Whole block
     - reset
     - all work stops, no transfer completes, and the restart sequence follows.
