Porgy plan
==========

Porgy is the camera-switch color and exposure matcher of the ISP. During a zoom
transition it measures how the shown (source) camera's colors differ from the other
(reference) camera's, fits a 3x4 affine color transform for each of 12x8 grid cells and
4 luma bins, and applies that grid to the live source stream at one pixel per two
cycles. It is one flat block in ASAP7 at 1.188 GHz (841.7 ps), with 21 SRAM macros,
memory BIST and full scan. The ports, registers, packets and event rules are in the
Porgy interface.

Data flow
---------

Two flows share the block. The live flow takes 4K pixels from ``src_*``, transforms
them and sends them out on ``cor_*``. The stats flow reads the half-resolution copies
of the previous source and reference frames, fits the next coefficient grid and hands it
to the live flow at a frame end.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``porgy_ingress``
     - input skid buffer, packet decode, shadow and active registers, mesh writes,
       line and frame tracking
   * - Control
     - ``porgy_control``
     - frame events, stats frame start, grid swap, restart sequence, memory test
       sequence
   * - Mesh
     - ``porgy_mesh``
     - current and next warp mesh memories, read arbitration
   * - Fetch
     - ``porgy_fetch``
     - tile walk, reference window of each tile, AXI4 read addresses, beat steering
   * - Sampler
     - ``porgy_sampler``
     - source tile and reference bank memories, sample positions, bilinear read
   * - Moments
     - ``porgy_moments``
     - luma bin, products and sums, read-modify-write of the moment memories
   * - Solver
     - ``porgy_solver``
     - regularized least-squares fit per cell and bin, temporal filter
   * - Grid
     - ``porgy_grid``
     - applied and next coefficient sets, identity fill, read arbitration
   * - Row interpolator
     - ``porgy_rowinterp``
     - vertical interpolation and fade-out ramp of each output line
   * - Apply
     - ``porgy_apply``
     - row memories, horizontal and luma interpolation, 3x4 transform
   * - Egress
     - ``porgy_egress``
     - output buffer, status packets
   * - Memory BIST
     - ``porgy_mbist``
     - four March C- controllers

Stats frame geometry
--------------------

A stats frame is 12x8 cells. A cell is ``tiles_x`` by ``tiles_y`` tiles of 16x15
samples, so the frame is ``W = 192 * tiles_x`` by ``H = 120 * tiles_y`` samples
(1920x1080 at the reset values). Both half-resolution frames are ``W`` by ``H`` pixels
of 32 bits, ``{2'b00, R, G, B}``, with pixel (x, y) at byte ``base + y * stride + 4 * x``.

The stats walk visits cells in raster order, the tiles of a cell in raster order, and the
samples of a tile in raster order. Moment sums do not depend on the order.

Arithmetic
----------

Every value below is an integer. ``>>`` is an arithmetic shift (floor), and clamps are
inclusive.

Warp position
~~~~~~~~~~~~~

The mesh has 17x11 nodes. Node ``n = r * 17 + c`` holds a reference position
``(X[n], Y[n])`` in signed Q12.4. The node spacing is ``SX = 12 * tiles_x`` by
``SY = 12 * tiles_y`` samples. For the sample (sx, sy):

- ``c = sx / SX``, ``i = sx % SX``, ``r = sy / SY``, ``j = sy % SY``
- ``fx = i * RECIP[tiles_x]``, ``fy = j * RECIP[tiles_y]``, with
  ``RECIP[t] = floor(65536 / (12 * t))``: 5461, 2730, 1820, 1365, 1092, 910, 780, 682,
  606, 546 for t = 1 to 10
- ``fxy = (fx * fy) >> 16``
- for each of X and Y, with ``P00 = P[r*17+c]``, ``P10 = P[r*17+c+1]``,
  ``P01 = P[(r+1)*17+c]``, ``P11 = P[(r+1)*17+c+1]``:
  ``a = P00``, ``b = P10 - P00``, ``c = P01 - P00``, ``d = P11 - P10 - P01 + P00``,
  ``pos = 4 * a + ((fx * b + fy * c + fxy * d + 8192) >> 14)``

``pos`` is signed Q12.6. The pixel is ``xi = x >> 6`` with fraction ``ax = x & 63``, and
likewise ``yi`` and ``ay``.

Reference window
~~~~~~~~~~~~~~~~

For each tile, over its 240 samples:

- ``x0 = max(min(xi), 0)``, ``x1 = min(max(xi) + 1, W - 1)``,
  ``y0 = max(min(yi), 0)``, ``y1 = min(max(yi) + 1, H - 1)``
- if ``x0 > x1`` or ``y0 > y1`` the tile has no window and fetches no reference rows
- ``xbase = x0 & ~7``, ``xlast = min(x1, xbase + 63)``,
  ``ybase = y0 & ~1``, ``ylast = min(y1, ybase + 31)``

The window is rows ``ybase`` to ``ylast`` and pixels ``xbase`` to ``xlast``: at most
eight aligned beats by 32 rows, kept from the box's top left. A sample is inside when
the tile has a window and ``xbase <= xi``, ``xi + 1 <= xlast``, ``ybase <= yi`` and
``yi + 1 <= ylast``. A sample that is not inside is not accumulated and is counted in
status.

Bilinear sample
~~~~~~~~~~~~~~~

For each channel, with ``p00 = ref(xi, yi)``, ``p10 = ref(xi + 1, yi)``,
``p01 = ref(xi, yi + 1)``, ``p11 = ref(xi + 1, yi + 1)``::

  t = ((64 - ax) * (64 - ay) * p00 + ax * (64 - ay) * p10
       + (64 - ax) * ay * p01 + ax * ay * p11 + 2048) >> 12

The separable form (rows first, no rounding between) gives the same result.

Moment sums
~~~~~~~~~~~

The source sample is ``s = (R, G, B)`` and the reference sample ``t``. Its luma is
``(R + 2 * G + B) >> 2`` and its bin ``luma >> 8``. For each inside sample, the sums of
its cell and bin gain:

- ``count`` (15 bits) by 1
- ``sum[0..2]`` (25 bits) by ``s``, ``sum[3..5]`` by ``t``
- ``product[0..5]`` (35 bits) by ``RR, RG, RB, GG, GB, BB`` of ``s``
- ``product[6 + 3 * i + j]`` by ``s[i] * t[j]``

Nothing overflows: a cell holds at most 21,600 samples.

Fit
~~~

The fit of a bin with ``count`` samples solves, for each output channel k, the
least-squares problem with a ridge toward identity. With the means
``ms = sum[0..2] / count`` and ``mt = sum[3..5] / count``, the covariances
``Css = product[0..5] / count - ms * ms'`` and ``Cst = product[6..14] / count - ms * mt'``,
and ``lambda`` from ``FIT``::

  (Css + lambda * I) * m_k = Cst[:, k] + lambda * e_k
  o_k = mt[k] - m_k . ms

The matrix row ``m_k`` and offset ``o_k`` form the bin's coefficients. A bin keeps the
applied grid's coefficients when ``count`` is below the minimum count, or when the
fixed-point elimination meets a pivot that is not positive.

Solver fixed point
^^^^^^^^^^^^^^^^^^

The solver works on signed 36-bit registers. Every step is one multiplier operation or a
short chain of them, of the form::

  mac(terms, sh, c, csh) = sat36((c * 2^csh + sum(a * b) + rnd) >> sh)

with ``rnd = 2^(sh - 1)`` in the steps that produce coefficients (``m2``, ``m1``, ``m0``
and ``o``), which round, and ``rnd = 0`` in every ``mac`` step (``A``, ``B``, ``r``,
``u`` and ``w``), which floors. ``>>`` is a floor shift and
``sat36`` clamps to the signed 36-bit range. The steps that produce coefficients clamp to
the signed 16-bit range instead. The serial divider returns the normalized reciprocal of a
positive value ``x < 2^36``::

  s = 36 - bitlength(x)
  q = (2^61 - 1) // (x << s)

so ``q`` has 26 bits and ``1 / x = q * 2^(s - 61)`` to within one part in ``2^25``.

A bin keeps the applied coefficients when ``count`` is 0 or below the minimum count.
With ``n = count``, ``S`` the six sums, ``P`` the fifteen products and ``lambda`` the raw
Q12.4 field, the normal equations are formed from exact integer terms, scaled by ``n^2``:

- ``cs = max(0, 2 * bitlength(n) - 16) + 4`` and ``n2 = n * n``
- ``A[i][j] = mac(16n * P_ss[i][j] - 16 S[i] * S[j] + lambda * n2 * (i == j), cs)``
  for the six source pairs
- ``B[i][k] = mac(16n * P_st[i][k] - 16 S[i] * S[3 + k] + lambda * n2 * (i == k), cs)``

These are ``(covariance + lambda) * n^2 * 16 / 2^cs``, below ``2^35`` for any 10-bit data,
with a resolution better than ``2^-14`` squared codes. The common scale does not change the
solution, so no reciprocal of the count is needed before the solve.

Gaussian elimination then runs with ratios and solutions in Q11.24 (``F = 24``).
``r(v, p) = mac(v * q_p, 37 - s_p)`` divides by the pivot ``p``, and
``u(c, a, b) = mac(-a * b, 24, c, 24)`` subtracts a scaled product. A pivot that is not
positive keeps the bin.

#. ``p0 = A[0][0]``, ``f1 = r(A[0][1], p0)``, ``f2 = r(A[0][2], p0)``, ``y0[k] = r(B[0][k], p0)``
#. ``A11 = u(A[1][1], f1, A[0][1])``, ``A12 = u(A[1][2], f1, A[0][2])``,
   ``A22 = u(A[2][2], f2, A[0][2])``, ``B1[k] = u(B[1][k], f1, B[0][k])``,
   ``B2[k] = u(B[2][k], f2, B[0][k])``
#. ``p1 = A11``, ``g = r(A12, p1)``, ``y1[k] = r(B1[k], p1)``, ``A22 = u(A22, g, A12)``,
   ``B2[k] = u(B2[k], g, B1[k])``
#. ``p2 = A22``, ``x2[k] = r(B2[k], p2)``, ``x1[k] = u(y1[k], g, x2[k])``,
   ``y0[k] = u(y0[k], f2, x2[k])``

The coefficients are rounded from the exact products of the last step of each row, not
from the registers, so that each is rounded once:

- ``m2[k] = sat16((B2[k] * q2 + rnd) >> (49 - s2))``
- ``m1[k] = sat16((y1[k] * 2^24 - g * x2[k] + rnd) >> 36)``
- ``m0[k] = sat16((y0[k] * 2^24 - f1 * x1[k] + rnd) >> 36)``

``mi[k]`` is the coefficient of source channel i in output channel k, stored as
coefficient ``3k + i``. The offsets use the rounded coefficients, so that the clamped
transform is exact at the bin's mean, and the one reciprocal of the count,
``(qn, sn)``:

- ``w[k] = mac(-m0[k] * S[0] - m1[k] * S[1] - m2[k] * S[2], 7, S[3 + k], 12)``
- ``o[k] = sat16((w[k] * qn + rnd) >> (62 - sn))``

which is ``(St[k] - m[k] . Ss) / n`` in Q11.4. The filter then gives
``next = applied + ((weight * (fit - applied) + 128) >> 8)`` for each of the 12
coefficients, and ``next = applied`` for a kept bin.

On synthetic 10-bit data with a known transform, at least 2,000 samples with a spread of
20 codes and ``lambda`` below one squared code, the fit recovers the matrix within 0.34/256
and the offsets within 1.2 codes. Against the exact rational solution of the same
equations the matrix is within 0.6 LSB and the offsets within 3 LSB (0.2 codes) for bins
of more than 16 samples.


The temporal filter then mixes each coefficient with the applied grid's::

  next = applied + ((weight * (fit - applied) + 128) >> 8)

Coefficient format
~~~~~~~~~~~~~~~~~~

A bin's transform is 12 signed 16-bit coefficients, ``m00 m01 m02 m10 m11 m12 m20 m21
m22`` in Q3.12 and ``o0 o1 o2`` in Q11.4, coefficient k in bits ``[16k +: 16]`` of the
bin's 192 bits. Identity is 4096 on ``m00``, ``m11`` and ``m22`` and 0 elsewhere. The
fit is clamped to the 16-bit range before the filter.

Grid node ``g = row * 12 + column`` holds its four bins in two words of 384 bits:
address ``2 * g + (bin >> 1)``, bin ``2 * p`` in bits 191:0 and bin ``2 * p + 1`` in
bits 383:192. Each set is three 128-bit macros, bits 127:0, 255:128 and 383:256.

Line coefficients
~~~~~~~~~~~~~~~~~

For output line y of a frame of height ``LH``:

- ``num = 16 * y + 8 - LH``. If ``num < 0``: ``r0 = 0``, ``fy = 0``. Otherwise
  ``q = (num * 4096) / (2 * LH)``, ``r0 = q >> 12``, ``fy = q & 4095``, and if
  ``r0 >= 7``: ``r0 = 7``, ``fy = 0``
- ``r1 = min(r0 + 1, 7)``
- for each node column c, bin b and coefficient k, with ``g0`` and ``g1`` the applied
  grid at rows r0 and r1: ``v = g0 + ((fy * (g1 - g0) + 2048) >> 12)``
- with ``id`` the identity value of k and ``ramp`` from ``RAMP``:
  ``L = id + ((ramp * (v - id) + 128) >> 8)``

Line 0 of a frame takes ``ramp`` and ``LH`` from the shadow registers when it is
prepared, the other lines from the active ones. Line y goes to row buffer ``y & 1``.
In a bin's row macro, word ``64 * (y & 1) + 3 * c + w`` holds coefficients ``4w`` to
``4w + 3`` of column c, coefficient ``4w + n`` in bits ``[16n +: 16]``.

Pixel transform
~~~~~~~~~~~~~~~

For pixel x of a line in a frame of width ``LW`` with ``s = (R, G, B)``:

- ``num = 24 * x + 12 - LW``. If ``num < 0``: ``c0 = 0``, ``fx = 0``. Otherwise
  ``q = (num * 4096) / (2 * LW)``, ``c0 = q >> 12``, ``fx = q & 4095``, and if
  ``c0 >= 11``: ``c0 = 11``, ``fx = 0``. ``c1 = min(c0 + 1, 11)``
- ``luma = (R + 2 * G + B) >> 2``. If ``luma < 128``: ``b0 = 0``, ``wl = 0``. Otherwise
  ``b0 = min((luma - 128) >> 8, 2)`` and ``wl = min(luma - 128 - 256 * b0, 256)``.
  ``b1 = b0 + 1``
- for bins b0 and b1: ``h[k] = L[c0][k] + ((fx * (L[c1][k] - L[c0][k]) + 2048) >> 12)``
- ``e[k] = h0[k] + ((wl * (h1[k] - h0[k]) + 128) >> 8)``
- for output channel i: ``acc = e[3i] * R + e[3i+1] * G + e[3i+2] * B + 256 * e[9+i]``
  and ``out[i] = clamp((acc + 2048) >> 12, 0, 1023)``

With apply enable 0 the pixel passes unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
     - BIST group
   * - Warp mesh, current and next
     - fakeram7_256x32
     - 2
     - 187 nodes of ``{y, x}``
     - 0
   * - Source tiles
     - fakeram7_128x64
     - 2
     - a ring of 32 row slots of 8 words, 2 samples a word
     - 0
   * - Reference parity banks
     - fakeram_256x128
     - 4
     - bank ``{y[0], x[0]}``, a ring of 32 row-pair slots of 8 words, 4 pixels a word
     - 1
   * - Moment sums
     - fakeram7_64x256
     - 3
     - one 768-bit word per cell slot and bin, 16 slots of 4 bins
     - 2
   * - Interpolated coefficient rows
     - fakeregfile_128x64
     - 4
     - one macro per bin, two line buffers of 36 words
     - 2
   * - Coefficient grid, applied and next
     - fakeram_256x128
     - 6
     - three macros a set, 192 words of two bins
     - 3

Every macro sits behind a wrapper of its type. The wrapper holds the BIST mux on every
macro input, the select register ``bist_select_q`` beside the macro, and a comparator
that checks read data against the background of the address read. Functional inputs come
from flops beside the macro, and read data goes through at most a mux into a flop.

A reference beat is eight pixels of one row. It writes its four even pixels into one
bank and its four odd pixels into the other bank of the row's parity. The four pixels of
a bilinear neighbourhood always lie in four different banks, so the sampler reads them
in one cycle.

Moment accumulator
~~~~~~~~~~~~~~~~~~

The three moment macros act as one 768-bit word per cell slot and bin (690 bits used).
The port is single, so with ``STATS_CYCLES = 2`` reads take even edges and writes odd
edges. For sample n the macro reads at edge E0, ``rd_q`` loads at E1, the write register
at E2, and the macro writes at E3. The read of sample n + 1 at E2 comes before that
write, so when n + 1 hits the same cell and bin, the adders take the write register
instead of ``rd_q``. Sample n + 2 reads at E4 and sees the macro. The add-and-forward
stage, from ``rd_q`` or the write register through the 35-bit adders to the write
register, is one cycle.

Valid bits for the 64 words are flops. The four bits of a slot clear when the slot
opens, the first sample of a bin then writes instead of adding, and a word whose bit is
clear reads as zero sums.

Clocks, resets and test
-----------------------

There is one clock, ``clk``. ``rst_n`` passes a two-stage synchronizer of plain flops,
then a registered fan-out stage in each unit. Every other flop has a synchronous reset
or none, since no ASAP7 scan flop has an asynchronous reset. ``src_tready`` and
``mem_rready`` are gated by the synchronizer's output, so they fall a cycle before the
logic behind them enters reset.

Each unit's reset register carries a keep attribute, because synthesis otherwise merges
the equal registers of all units into one, which then drives every flop of the block.

Unit clock gates are explicit ``porgy_clock_gate`` instances of the kit's ICG cell, and
register banks with enables get ICGs from synthesis. Every gate takes ``scan_en`` on its
test enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Held
   * - ``func``
     - 841.7 ps
     - ``scan_en`` 0, every ``bist_select_q`` 0
   * - ``mbist``
     - 841.7 ps
     - ``scan_en`` 0, every ``bist_select_q`` 1
   * - ``shift``
     - 10 ns
     - ``scan_en`` 1

Scan flops are swapped in after synthesis and stitched by location into 16 chains within
10% of each other in length, with ``scan_in`` and ``scan_out`` on the south edge.
``scan_en`` reaches over 22,000 pins, so it gets a tree of its own by location at that
point: a leaf buffer for each 7.56 um square of flops and a branch buffer for each
37.8 um square of leaves.

The clock tree is built on the placed design with LVT buffers, estimated and routed on
M5 and above. The SRAM clock pins are kept off the tree builder, which would give the
macros a tree of their own, clocked well ahead of the flops. Once the register tree
stands, each SRAM clock pin is tapped from the net one level above the nearest leaf
buffer that drives flops and is reached from ``clk`` without a clock gate, so the macro is
clocked two buffers ahead of the flops beside it. This early clock serves the macros'
hold times. The constraints are then read again, so the port budgets count from the
registers' mean clock arrival, and setup and hold are repaired at both corners.

Within each strip, a chain keeps the flops of one clock gate together in every 21.6 um
step, so that most shift paths join two flops on one branch of the clock tree.

Size
----

The plan estimated about 50,000 cells. The first synthesis of the whole design (run
synth-1, ``STATS_CYCLES = 2``) counted 169,368 cells, 24,997 of them flops. The apply,
the solver, the sampler, the row interpolator and the fetch each came out several
times over their estimates (the record of synth-1 has the breakdown).

``STATS_CYCLES`` was then set from that count. Four would come nearest 50,000, but the
workload run measured 4.053 cycles a sample pair, which puts a 1920x1080 stats frame at
7.09 ms, outside the accepted 3.5 to 7.0 ms. Three measures 3.045 cycles a pair
(5.3 ms), so ``STATS_CYCLES = 3``.

The largest units were then reworked for area with their arithmetic unchanged. Generic
Yosys counts before and after:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - apply
     - 57,292
     - 34,584
   * - row interpolator
     - 24,964
     - 10,164
   * - sampler and fetch, with their position generators
     - 39,192
     - 27,564
   * - solver
     - 27,728
     - 14,775

The block stays well above the planned size. The remaining bulk is arithmetic that the
plan's bit-exact formulas need at the stated rates: 24 horizontal products a pixel in
the apply, the 36-bit solver, and two position generators. The timing rework of five
units (run flow-7) added per-lane copies of their selects and carry-save stages, and the
flow's synthesis now keeps ABC's gate sizes: 122,215 cells and 24,315 flops, within the
sign-off's ceiling of 1.5 times 100,000.

The planned size is corrected to the frozen RTL (a11ca27, run flow-9): 121,366 cells with
25,081 flops. Later netlist changes are counted against that figure.

Timing budget
-------------

The clock is 841.7 ps with 25 ps of setup uncertainty, 5% derates on cells and nets,
and 10% on the macros, which have a typical view only. A flop-to-flop stage keeps about
600 ps of logic after an LVT scan flop's clock-to-Q of about 100 ps and its setup. A
10x10 multiply takes two stages, a 36-bit add one.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - flop to flop
     - about 600 ps of logic
     - 841.7 - 25 uncertainty - 100 clock-to-Q - 30 setup, less the 5% derate
   * - into a macro
     - about 500 ps
     - 841.7 - 25 - 42 reserve - 55 macro setup (50 derated) - 100 launch flop - 60 BIST
       mux - 40 early macro clock
   * - out of a macro
     - about 500 ps
     - 841.7 - 25 - 42 reserve - 240 clock-to-output (218 derated) - 30 capture setup
   * - add-and-forward in the accumulator
     - about 670 ps
     - flop to flop with the write register beside the adders
   * - ``mem_*`` ports
     - 295 ps inside
     - 65% of the period outside, so the port meets a flop under the pin
   * - ``src_*`` and ``cor_*`` ports
     - 505 ps inside
     - 40% of the period outside

Port budgets count from the mean clock arrival at the registers, so the constraints are
read again once the clock tree is built.

Floorplan
---------

The outline is a 2:1 rectangle sized on the netlist that placement starts from, after
the scan swap: cells and macros take 54% of the core. With 17,574 um2 of cells (21,457
flops as SDFH) and 21,261 um2 of macros, the die was 384.48 x 192.24 um and the core
382.32 x 190.08 um at 54.1% (run flow-3). The netlist of run flow-7 gives a die of
390.96 x 195.48 um and a core of 388.80 x 193.32 um.

The outline was fixed at the RTL freeze at that size, 76,425 um2 at an aspect of 2.0,
which the specification's limits now hold. The floorplan takes it as given
(``PORGY_DIE`` in ``flow/place.mk``), and a later netlist moves the utilization instead.

Two 84 um macros do not fit one above the other in a 190 um core, so the tall macros
stand on the north edge in one column and on the south edge in another. The core is cut
into four columns, west to east, at the plan's proportions of 25, 130, 85 and 90 parts.

.. list-table::
   :header-rows: 1

   * - Column
     - North half
     - South half
   * - 1
     - warp mesh macros stacked on the west edge
     - ingress, reset synchronizer, ``src_*`` pins on the west edge
   * - 2
     - fetch under the ``mem_*`` pins, source tile macros at the east end
     - coefficient grid macros in three facing pairs on the south edge, row interpolator
   * - 3
     - reference banks in two facing pairs on the north edge, with a logic channel between
       the pairs' backs, sampler
     - solver, ``clk``, ``rst_n`` and ``scan_*`` pins on the south edge
   * - 4
     - moment macros, two facing across a 23 um channel that holds the accumulator, the
       third under the west one
     - row macros, apply, egress, ``cor_*`` pins on the east edge

The fakeram pins are all on one long edge (M4), so a pair faces across a logic channel
and each macro's orientation is chosen by query of its pin edge. Every macro has a
1.08 um halo, and the narrow gaps behind macros are blocked for placement.

Pins on the north and south edges use M5, those on the west and east edges M4. Signals
route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, macro grids
over the fakeram M4 pins, sparse M7 straps that join M6 to M8 (both run horizontally),
and an M8 and M9 mesh on top.

The block's supply comes from the chip's bumps through the M9 straps. We plan each rail's
bumps on a 50 um grid, with the VSS sites 25 um east of the VDD sites, and a 16 um pad
over each bump. For static IR each bump feeds the M9 straps of its net under its pad at
three points along each strap, not a single point and not every strap. The feed points
are written from the floorplan by ``scripts/bump_sources.tcl``.

RTL freeze
----------

The RTL is frozen at commit a11ca27, the last commit that changed ``rtl/``. From there on
every RTL change names its reason in its commit message: a timing or sign-off report, a
finding of a review, or a failing test. Coverage of 90% of lines and branches runs in CI
(``make ci``) from the freeze on.

Memory test at speed
~~~~~~~~~~~~~~~~~~~~

This change to the memory wrappers comes after the freeze. Its reason is the first full
pass (run flow-8), which failed setup in ``mbist`` at SS by 634.7 ps
(``build/signoff_flow8/timing/mbist/SS/setup.rpt``). The worst path starts at
``u_sampler.g_ref[3].u_ref.bist_even_q``, whose output drives an AND2x6 with 60 loads
(105 fF). The next stage, an AOI21x1 of the BIST mux, is reported at 863 ps. Most of it
is wire: 414 ps is the wire of the AND2x6's 60-load net, which reaches the AOI's B pin
with a slew of 1,243 ps, and 449 ps is the AOI itself, which drives 12.9 fF with a 512 ps
slew through a hold buffer to ``wd_in[20]`` of the macro. Of the 2,119 endpoints that
failed in ``mbist`` at SS (``sta.tsv`` in the same folder), 190 start at a pattern
register (``bist_even_q`` or ``bist_odd_q``) of ``u_moments.u_moment2`` (107) or of the
reference banks ``g_ref[2]`` and ``g_ref[3]`` (83). The others are functional paths that
``func`` shares.

The paths from ``bist_select_q`` to the macro inputs are timed at 841.7 ps only by the
flow's own constraints, which leave the selects free. There they fail by up to 225 ps
with the early SRAM clock (run flow-9). Sign-off never times them at speed, because
``func`` and ``mbist`` hold the selects constant and ``shift`` times them at 10 ns. The
constraints therefore add a mode that leaves the selects free with ``scan_en`` held at 0,
and that mode carries the multicycle of the select paths below with its reason.

The wrappers already register the controller's request beside the macro and compare read
data in two register stages, so the controller sends and collects only narrow signals.
What fails is the fan-out inside a wrapper. In the frozen wrappers one ``bist_select_q``
drives 42 to 264 mux selects (264 in ``porgy_sram_64x256``), and ``bist_even_q`` and
``bist_odd_q`` each drive half the data pins, 16 to 128. The compare side has the same
shape, since ``expected_even_q`` and ``expected_odd_q`` each feed half the XORs. The
worst compare endpoint of the first full pass (``g_ref[1].u_ref.mismatch_q[2]``) starts
at ``expected_odd_q`` with 64 loads and has 52.8 ps of slack.

Registers beside the macro
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each wrapper is cut into its compare groups of 16 data bits (``GROUPS = WIDTH / 16``), and
every group gets its own select, pattern and expected registers, which the placer puts
among the group's pins because all their loads are there. The wrapper's own
``bist_select_q`` (copy 0) serves the address and control muxes. No BIST register then
drives more than 16 macro pins through the mux, and a pattern copy drives 8.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Loads of each copy
   * - ``bist_select_q``
     - 1
     - mux selects of ``ce``, ``we`` and the address (``porgy_rf_128x64``: ``wen``,
       ``ren`` and both addresses), 8 to 16
   * - ``g_group[g].bist_select_q``
     - ``GROUPS``
     - mux selects of data group g, 16
   * - ``bist_ce_q``, ``bist_we_q`` (``bist_write_q``, ``bist_read_q``)
     - 1 each
     - one mux
   * - ``bist_addr_q``
     - 1
     - one mux a bit (two in ``porgy_rf_128x64``)
   * - ``g_group[g].bist_even_q``, ``g_group[g].bist_odd_q``
     - ``GROUPS`` each
     - 8 data muxes of group g and the group's expected register
   * - ``g_group[g].expected_even_q``, ``g_group[g].expected_odd_q``
     - ``GROUPS`` each
     - 8 XORs of group g
   * - ``bist_check_q``, ``compare_q``
     - 1 each
     - ``compare_q``: the ``GROUPS`` mismatch terms
   * - ``mismatch_q[g]``
     - ``GROUPS``
     - the OR into ``bist_error``

All copies load the same request bit in the same cycle as the single registers did.
They carry keep attributes like the other request registers, because synthesis otherwise
merges equal registers into one. Keep does not protect copies written as one vector that
loads a replicated value, because Yosys's ``wreduce`` then folds the vector back into one
flop ("Removed top 8 bits (of 9) from FF cell"). Each group is therefore a generate block
(``g_group``) of scalar registers. Every select copy keeps ``bist_select_q`` in its name,
so that the case analysis of ``func`` and ``mbist`` on ``*bist_select_q*/QN`` holds all
of them. ``make check-bist-copies`` counts the copies of every wrapper in the synthesized
netlist and fails when one is missing.

The wrapper forms the two pattern bits once from ``data``, ``checkerboard`` and
``addr[0]`` and loads every pattern copy from them. A controller's ``enable_q`` then
reaches 16 select copies in group 0 and up to 71 in group 2, on whole-cycle paths to flop
inputs that the flow buffers like any other net.

Compare
^^^^^^^

The first stage still compares the macro's read data directly. ``mismatch_q[g]`` loads
``compare_q`` and the OR of ``rd_out`` XOR the group's expected bits, and ``bist_error``
is the registered OR of ``mismatch_q``. A macro's read data thus drives its functional load
(at most a mux into a flop) and one compare XOR.

We add no read-data register. It would cost one flop per data bit, 2,496 flops in all
(10% of the block's flops), and one cycle of every test, and it would not lighten the
macro's output, because its D pin would take the XOR's place. The compare has room. We
timed the first full pass's routed database with its SS parasitics and the ``mbist``
constraints, and the worst path from a macro's read data to ``mismatch_q``
(``u_moments.u_moment1``, ``rd_out[206]``) has 115.0 ps of slack. The functional output
paths kept their 42 ps reserve at flow-9's placement (ideal clocks, an estimate).

Select changes
^^^^^^^^^^^^^^

A select copy changes only when its controller starts or ends a test, and in reset. The
flow's constraints, and the sign-off mode that leaves the selects free, time the paths
from every select copy to the macro's address, ``we`` and data pins (``addr_in``,
``we_in`` and ``wd_in``, or ``waddr_in``, ``raddr_in`` and ``wdata_in`` of the register
file, ``bist_pins`` below) as two-cycle paths, with the hold check left at the launch
edge::

  set_multicycle_path 2 -setup -from [get_cells *bist_select_q*] -to $bist_pins
  set_multicycle_path 1 -hold -from [get_cells *bist_select_q*] -to $bist_pins

The paths into ``ce_in`` (``wen_in`` and ``ren_in``) stay single-cycle, so at the first
edge after a change the macro's enable already comes from the newly selected side while
its address and data may still be settling. The copies shorten all these paths, and the
multicycle saves the setup repair (buffers and upsizing) that the flow would otherwise
spend on paths that carry a change only at the start and end of a test. It saves no hold
buffers, since the hold check stays at the launch edge.

The rule that makes this safe is that the newly selected side's enable is low at the first
macro edge after every change of ``bist_select_q``. That is one idle edge, which is what a
two-cycle path needs. The macro ignores its address, ``we`` and data while its enable is
low (the fakeram models do, and a compiled macro's datasheet must say the same), and from
the second edge on every path has settled.

The side that is being left may still be active, and on entry it is. In the bench's
``mbist`` run the row interpolator's preparation of line 0 reads ``u_grid_b0`` to
``u_grid_b2`` and writes the four row macros during the first 146 edges after the selects
rise, starting at the first edge. The macros ignore these accesses because the enable's
path is timed in one cycle, and the restart after the test prepares line 0 again. Making
both sides idle would mean stopping every unit's memory traffic before a test, which the
single-cycle enable makes unnecessary.

Counting from the edge that samples ``start`` as E0, the sides keep the rule as follows.

- Entry is kept by the controller. ``enable_q`` rises with the SETTLE phase at E1, the
  select copies at E2, and the first access reaches the macro at E7, so the BIST side
  gives four idle edges where the rule needs one (``SETTLE_WAIT = 2``).
- Exit is kept by the sequencer. A group's selects fall at E0 + 20 x D + 6 (D is the
  group's depth), with the BIST side idle from then on, and its ``done`` rises three edges
  later. The units are restarted only after all four controllers' ``done`` and the status
  packet, so the first functional access is the restart's grid fill. No unit's own
  traffic reaches across a test, since the longest overlap measured is the 146 edges
  above and the shortest group's selects stay high for 2,564 edges.
- A select change in reset is exempt. Nothing in the memories is used after a reset
  before the restart sequence writes or invalidates it.

We counted these margins with the frozen RTL on the bench's four runs. The BIST side gave
exactly four idle edges after every rise, and the functional side 11 after the fall on
the grid macros and 2,719 or more on the others.

Each wrapper checks the rule itself with immediate assertions, out of reset. Every group
copy must equal ``bist_select_q`` in every cycle, and at the first edge after
``bist_select_q`` changes the macro's enable must be low. The change is seen through
``select_last``, a register that loads ``bist_select_q``, and ``reset_last`` leaves out a
change made in reset. ``reset_seen`` starts at 0 and holds the checks off until the first
reset, since the bench's run from random register values would otherwise fail them before
the reset has acted. Only the assertions read these three registers, so synthesis drops
them::

  if (reset_seen && !reset && !reset_last && select_last != bist_select_q) assert (!macro_ce);

``porgy_rf_128x64`` asserts the same of ``macro_wen`` and ``macro_ren``. Immediate
assertions suit every tool that reads the RTL. Icarus rejects concurrent assertions, and
Yosys's ``read_slang`` does not support them, while a checker bound from the bench would
reach inside the design, which the sign-off's rules for the bench exclude. Icarus
(``scripts/four_state.sh``), synthesis and Verilator accept the assertions, and Verilator
evaluates them in every run of the bench on the RTL. Netlists carry none.

The assertion fails as it should on a controller changed to raise ``ce_q`` together with
``enable_q``, whose first access then falls on the first edge after the selects rise. Its
``mbist`` run stops at the first such edge::

  [1786000] %Error: porgy_sram_256x32.sv:157: Assertion failed in porgy_tb.dut.u_mesh.u_mesh0: 'assert' failed.

March length
^^^^^^^^^^^^

No stage is added. The copies load in the cycle that the single registers loaded, and
the compare keeps its two stages, so ``SETTLE_WAIT`` and ``DRAIN_WAIT`` keep their values
(2 and 4). A group of depth D still takes 20 x D + 9 cycles from the edge that samples
``start`` to ``done``. The 20 x D cycles are the operations of March C- over two
backgrounds, four cycles lead to the first operation, and five carry the last read through
the controller's request register, the wrapper's register, the macro, ``mismatch_q`` and
``bist_error``. A read-data register would have made it 20 x D + 10.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - D
     - Cycles
   * - 0
     - warp mesh, source tiles
     - 256
     - 5,129
   * - 1
     - reference banks
     - 256
     - 5,129
   * - 2
     - moment sums, interpolated coefficient rows
     - 128
     - 2,569
   * - 3
     - coefficient grid
     - 256
     - 5,129

The bench's ``mbist_cycles`` adds the sequencing around the longest group. On the RTL
with the new wrappers it is 5,142 cycles in the ``mbist`` run and in the
``fabric_error`` run, and 5,146 in the ``mbist_fault`` run (``signoff run --only
bench``). The frozen wrappers give the same three figures on the same bench, so the
change moves no cycle. The controller's own bench (``tests/unit/run_mbist.sh``) measures
5,129 cycles for a group of depth 256 with the new wrappers, as in the table. Every group
stays well within the specification's 20,000 cycles.

Cost
^^^^

A wrapper gains ``5 x GROUPS - 4`` flops: ``GROUPS`` select copies and ``GROUPS - 1``
more of each pattern and expected register.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macros
     - ``GROUPS``
     - BIST flops now
     - BIST flops after
     - Added in all
   * - ``porgy_sram_256x32``
     - 2
     - 2
     - 20
     - 26
     - 12
   * - ``porgy_sram_128x64``
     - 2
     - 4
     - 21
     - 37
     - 32
   * - ``porgy_sram_256x128``
     - 10
     - 8
     - 26
     - 62
     - 360
   * - ``porgy_sram_64x256``
     - 3
     - 16
     - 32
     - 108
     - 228
   * - ``porgy_rf_128x64``
     - 4
     - 4
     - 21
     - 37
     - 64
   * - all wrappers
     - 21
     -
     - 522
     - 1,218
     - 696

The 696 flops take about 254 um2 as SDFHx1, 0.3% of the core, inside the outline of the
freeze.

Every copy is an ordinary scan flop, stitched by location with the rest. Flow-9 stitched
25,081 flops into 16 chains, nine of 1,568 and seven of 1,567. With 696 more on that
netlist, 25,777 flops make 15 chains of 1,611 and one of 1,612, so the chains stay equal
in length. Scan
observes each pattern copy through its expected register. The select copies, like the
single select before them, reach only the macros, so the march covers them. A copy stuck
at 0 keeps its bits on the functional side and its group fails.

Results on the RTL
^^^^^^^^^^^^^^^^^^

The five wrappers were changed as above, with the rest of the RTL as frozen. These checks
were run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - register copies
     - ``make synth``, ``make check-bist-copies``
     - 177 select, 312 pattern and 312 expected flops in the 21 wrappers, 696 above one
       of each, and 1,218 flops in the wrappers against 522 before
   * - bench
     - ``signoff run --only bench``
     - four runs pass, ``mbist_cycles`` 5,142 in ``mbist``, 39.7 s of simulation
   * - four-state run
     - ``make check-four-state``
     - pass, no unknown value in 10,072 cycles after reset
   * - coverage
     - ``signoff run --only coverage,mutants``
     - lines 99.66%, branches 98.87%, no line or branch of a wrapper missed
   * - mutants
     - the same run
     - 28 of 30, and 16 of 20 in control logic, no survivor in a wrapper

The netlist has 124,351 cells and 26,302 flops. Outside the wrappers, where the RTL is
unchanged, it holds 524 flops more than flow-9's netlist. They come from the present
synthesis script, which keeps equal registers apart until the flops are mapped, and not
from this change.

The bench's simulation time is measured in CPU seconds on a loaded machine and moves by
several seconds from run to run. Counted in instructions (Valgrind), the new wrappers
make the ``workload`` run 4.1% and the ``mbist_fault`` run 4.5% longer than the frozen
ones. A pattern word written as a replication (``{8{odd, even}}``) made the
``mbist_fault`` run 10.4% longer, because Verilator builds it bit by bit, so the wrappers
form it from masks.

A draw of mutants on an earlier form of these wrappers left one survivor in them, a group's
``bist_odd_q`` stuck at 0. The copy then writes and expects the same wrong bits, so the
march passes on a good macro with a weaker pattern. In silicon, scan finds a copy stuck
this way through its expected register. The bench sees it only with an injected
stuck-at-0 fault on an odd bit of that group, which the ``mbist_fault`` run has in two
macros but not in every group.

Placement, timing with the multicycle and the select mode (whose constraints are written
separately), gate-level simulation and equivalence have not been run on this RTL. The
timing figures above are those of flow-8 and flow-9.
