flow-22
=======

flow-22 is the first layout of the mended RTL (fb99d0b): the status packet hand-over, the
solver's result on a pivot failure, the fabric error reporting and the memory test's start
after a frame's last status word. The flow inputs are flow-21's. It ran as
``make finish views NUM_CORES=14`` from a clean checkout of fb99d0b with an empty build
folder, so that the sign-off could follow at the commit that holds the new bench runs.

It routed clean but missed setup by about 125 ps, and the flavour ECO crashed. It is not
signed off, and release 1.0.1 (flow-21) stays the current layout.

What the stages gave
--------------------

.. code-block:: text

   synthesis        126,449 cells, 39,827.9 um2                   (5 min 49 s)
   placement        worst slack max -154.6, tns max -68382.2      (repair 43 min 25 s)
   CLOCK flops           26925 sinks  insertion min  398.9 mean  447.8 max  549.6  spread  150.8 ps
   CLOCK two gates        5255 sinks  insertion min  423.4 mean  492.6 max  549.6  spread  126.3 ps
   [INFO RSZ-0032] Inserted 6384 hold buffers.                    (tree step, 31 min 20 s)
   worst slack max -130.6, tns max -27479.0                       (after the tree's repair)
   [INFO RSZ-0032] Inserted 440 hold buffers.                     (global route, 50 min 24 s)
   final |  0 | 1473 | 435 | 8 | 325 | +0.1% | -137.440 | -49845.1 | -20331.7 | 1901 | u_moments.write_word[419]
   Total wirelength: 1248592 um, overflow 0 on every layer
   Completing 100% with 0 violations.
   Elapsed time: 36:07.39[h:]min:sec. CPU time: user 24239.70 sys 1331.61 (1179%). Peak memory: 36762592KB.
   [INFO FLW-0901] Before the ECO, slow: setup WNS -124.7 ps TNS -10.9 ns, hold WNS -6.9 ps TNS -0.0 ns.
   [INFO FLW-0902] Before the ECO: 342 setup and 12 hold endpoints, 1 slew and 0 capacitance violations, 1003 register clock pins over 60 ps.

The flavour ECO's setup round left -125.1 ps on 528 endpoints. Its next step, which takes
the endpoints of up to 1,000 failing paths, then stopped in the timer:

.. code-block:: text

   /usr/include/c++/14/bits/stl_vector.h:1149: ... std::vector<sta::TableBlock<sta::Edge>*> ... operator[] ...
   7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>) in /usr/local/bin/openroad.bin
   make: *** [Makefile:138: build/porgy/eco.odb] Error 2

No earlier run reached that step with more than a few failing paths. The build then went
on with ``PORGY_ECO=0`` (supply pins tied, nothing repaired) to GDS, the views and the
sign-off, for the figures below.

Cause
-----

The loss is in synthesis. The 94ca0fb RTL, synthesized again here with the same script,
and fb99d0b's, both timed without wires at SS with the functional clock alone:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area um2
     - Worst endpoint
     - Worst slack
   * - 94ca0fb (flow-21's RTL)
     - 127,680
     - 39,978.7
     - ``u_fetch.ref_row_addr[34]``
     - +93.2 ps
   * - fb99d0b
     - 126,449
     - 39,827.9
     - ``u_fetch.src_row_addr[34]``
     - -24.0 ps

The mends change about 50 lines of control logic, but the mapper restructures the whole
flat netlist. In fb99d0b's netlist the fetch's 35-bit address adders are ripple chains
of MAJx2 cells (10 in a row on the worst path, 360 more MAJx2 cells in all), and the
moments, apply and row interpolator paths lie within 10 ps of the clock before any wire.
In the 94ca0fb netlist no path came within 93 ps. From synthesis to the tree step
flow-22 lost a further 107 ps and flow-21 about 126 ps, so the repairs, which recovered
flow-21, could not recover this one.

Two trials on synthesis alone tested the obvious lever, a tighter delay target for the
mapper: ``abc -D`` at the period less the register overhead (691.7 ps), and the same
target on every ``&nf`` of the speed script. Both gave a netlist equal byte for byte to
the one above. Yosys puts ``-D`` only where a script holds ``{D}``, which this one does
not, and ``&nf`` did not change its mapping for any ``-D`` (8, 30 or 691.7).

The mapper's input was the same for the adders in both commits (480 AND, 35 MUX, 241 NOT,
182 OR and 146 XOR nodes feed ``src_row_addr``), and the whole input differed by 100 of
205,346 AND nodes. ``&nf`` maps with a gate library in which every cell has a delay of 1,
so it times in gates, sets every output's required time to the deepest path of the whole
flat design, and recovers area up to it. The speed script maps five times, each pass
starting from the last, so the target crept:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``&nf`` depth in gates, passes 1 to 5
     - ABC's timing after ``upsize -c``
     - worst slack without wires
   * - 94ca0fb, five passes
     - 12, 16, 19, 18, 21
     - 646.9 ps
     - +93.2 ps
   * - fb99d0b, five passes
     - 12, 14, 18, 19, 20
     - 768.3 ps
     - -24.0 ps
   * - 94ca0fb, one pass
     - 12
     - 438.8 ps
     - +287.7 ps
   * - fb99d0b, one pass
     - 12
     - 419.0 ps
     - +307.8 ps

Synthesis now maps in one pass (7023b61). On fb99d0b that gives 122,759 cells and
39,530.1 um2, and ``src_row_addr[34]`` arrives at 476.2 ps with no MAJ cell on its path.
A copy of fb99d0b with one more term in a control condition gave +71.5 ps with five
passes and +295.1 ps with one, so the one-pass mapping holds across small changes of the
RTL (20 ps of spread over three RTL variants, against 117 ps). ABC's ``cec`` found each
one-pass result equivalent to its input. The mapping uses more SLVT cells: 7.7 to 9.9% of
the synthesized cells, against 2.6 to 3.0%, inside the 28% limit.

Sign-off
--------

``make signoff PORGY_ECO=0 NUM_CORES=7`` at 52067df, on the same build folder:

.. code-block:: text

   fail setup/func/SS: -0.12471 ns (at least 0), u_moments.product_q[11][1]$_DFFE_PP_/QN to u_moments.write_word[419]$_DFFE_PP_/D; 340 of 57748 endpoints miss, by 10.88 ns in all
   fail output_setup/func/SS: -0.005896 ns (at least 0), u_reset_sync.reset_n_sync$_DFF_P_/QN to mem_arvalid; 1 of 99 endpoints miss
   fail hold/func/FF: -0.005589 ns (at least 0), u_apply.lproduct_sum[7]$_DFF_P_/QN to u_rowinterp.vertical[3]$_DFF_P_/SI; 14 of 57747 endpoints miss
   fail slew/func/TT: 80.679 ps (at most 60), u_solver.u_mac.valid_t$_SDFF_PP0_/CLK; 18 of 26925 pins over
   fail port_skew/func/SS/clk: 0.046508 ns (at most 0.042085), u_rowinterp.g_difference[0].low[1]$_DFF_P_/CLK at 0.426, mean 0.3795
   fail slew/func/SS: 1 pins over; worst _149365_/A2 0.3262 ns (at most 0.32)
   SIGNOFF FAIL porgy (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults
   PASS slvt_share: 6.25% of 137282 cells (limit 28%)
   PASS sram_reserve: 21 macros keep 42.0 ps (estimates)
   PASS four_state: rtl
   FAIL scan_flush: chain 7 after 266 flops (\u_apply.g_horizontal[4].rows[215]$_DFF_P_) reaches nothing

rebuilt fails because the committed views are flow-20's, and record because
``runs/signoff.csv`` holds flow-21's setup slack. Everything else passed, the bench,
coverage, mutants, equivalence, gate simulation, DRC, LVS and IR among them (IR 2.13%,
14.9 mV). Power is 199.7 mW.

The scan chains flush on flow-22's placement and not after its tree step. Written out from
each stage's database, the netlist fails ``scan_flush`` the same way from the tree step on.
The tree step's reorder listed ``u_apply.column0[257]`` after
``u_apply.g_horizontal[4].rows[215]`` in chain 7, but that flop's scan input hangs on
``u_apply.htwo[28]``'s net, through the buffer ``wire4018``, and the QN of
``rows[215]`` reaches no scan input. Every scan input is still driven by a flop or a port,
and no flop drives two, so the rest of chain 7 is cut off from ``scan_in[7]``. flow-21 and
earlier runs flushed, and the reorder's cause is not found yet. It stands in
``signoff/pending``.

Hand-off SDC
------------

The SDC views of d5a82e7 were written from this database (``make views-sdc``), and
``make views-sdc-check views-sdc-check-selftest`` passed: each of the four files reads
onto ``porgy.v`` without a warning, sources nothing and leaves no endpoint unconstrained,
and the self-test fails on a copy with a ``source`` line and on one naming a missing pin.

Each file was also read alone in a folder outside the repository (``/tmp``), in a fresh
``sta`` session that loaded only the delivered ``porgy.v`` and the kit's SS Liberty files
(the standard cells and the five SRAM macros), then ``read_sdc`` and ``check_setup
-verbose -unconstrained_endpoints``:

.. list-table::
   :header-rows: 1

   * - File (lines)
     - Warnings other than the kit's own Liberty warnings
     - Unconstrained endpoints
   * - ``porgy_func.sdc`` (1,481)
     - none
     - none
   * - ``porgy_mbist.sdc`` (1,481)
     - none
     - none
   * - ``porgy_bist_switch.sdc`` (7,566)
     - none
     - none
   * - ``porgy_shift.sdc`` (1,304)
     - ``There are 31358 unconstrained endpoints.``
     - 31,358 with the kit's sequential Liberty as shipped, none with the views' copies

The shift result is the kit's clock gate model: with SE held at 1 its conditional falling
arc also disables the default arc, so no edge passes the gates. The views carry copies of
the sequential Liberty without that condition, as the sign-off times, and the integration
notes say so.

Not run
-------

The flavour ECO did not finish, so this layout had no setup or hold repair after routing.
Its views are not committed, and the record is not renewed from it.
