Release 1.1
===========

Release commit c0dc397. It holds the mended RTL: the next frame and the restart after a
memory test wait for the last word of a status packet, the egress buffer holds every
credited pixel, a failed pivot no longer overwrites the previous bin's fit, and every
fabric error beat sets the sticky flag and drops the grid of its own stats frame only
(6d5daa5, fb99d0b). The hand-off SDC views are written by the timer from the routed
database, one for each mode, and source nothing. The layout is run flow-25.

Against release 1.0.1 (flow-21), the flow maps synthesis in one ABC pass (7023b61),
restitches the scan reorder's port links first and traces the chains after the reorder,
the tree step and global routing (cde2af8), lets the flavour ECO take a register that
still misses hold to R (72f8685), and counts a clock gate as two registers in the tree
step's gate clusters (67e030c).

How it was built and judged
---------------------------

- Database: run flow-25 (flow-25 record). ``make signoff NUM_CORES=14
  SIGNOFF_FLAGS=--record`` in a clean checkout of 67e030c whose build folder held
  flow-24's databases; the input checksums of synthesis, floorplan and placement were
  unchanged, so the run began at the tree step. Its sign-off failed only in rebuilt and
  clocks, on flow-24's committed views and pending row; the project's own checks,
  their self-tests, the floorplan check and the SDC views' check passed.
- c0dc397 commits that build's views (LEF and both models), its record and an empty
  pending list.
- ``signoff run signoff/porgy.toml --release -D build=<flow-25 build>/porgy -j 11`` from a
  clean checkout of c0dc397, with ../shared beside it:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   25 of 25 items passed, 1390 s
   PASS  slack        72 of 72 items passed, 1404 s
   PASS  clocks       20 of 20 items passed, 2705 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna, levels, faults

It took 45 min 6 s. Its report gives release true and no check left unrun.

- CI (``.ci/run`` on a clean clone of c0dc397 with ../shared beside it, an empty HOME and
  4 cores): 6 passed, 0 failed.

Hand-off SDC read alone
-----------------------

Each delivered SDC of the flow-25 build was copied with the delivered ``porgy.v`` to a
folder outside the repository (``/tmp``) and read in a fresh ``sta`` session that loaded
only the kit's SS Liberty files (standard cells and the five SRAM macros used), the
netlist, then ``read_sdc`` and ``check_setup -verbose -unconstrained_endpoints``:

.. list-table::
   :header-rows: 1

   * - File (lines)
     - Warnings in read_sdc
     - check_setup
   * - ``porgy_func.sdc`` (1,481)
     - none
     - nothing reported
   * - ``porgy_mbist.sdc`` (1,481)
     - none
     - nothing reported
   * - ``porgy_bist_switch.sdc`` (7,566)
     - none
     - nothing reported
   * - ``porgy_shift.sdc`` (1,304)
     - none
     - ``There are 31890 unconstrained endpoints.`` with the kit's sequential Liberty as
       shipped; nothing reported with the views' copies of it

The shift result is the kit's clock gate model, whose conditional falling arc disables
the default arc too while SE is held at 1, so no edge passes a gate; the views carry
copies of the sequential Liberty without that condition, as the sign-off times (Porgy
integration notes, section Views). The kit's Liberty files gave 30 warnings of their own
while loading, in every session.

Figures
-------

Those of flow-25's sign-off: setup +14.8 ps at SS, hold +6.0 ps at SS, +7.3 at TT and
+3.0 at FF in every mode; no register clock pin over 60 ps at TT (worst 50.5 ps); every
port register inside the 42.1 ps window (worst 27.9 ps); no slew or load over its limit
(worst slew 313.0 ps at SS); IR drop VDD 2.16% (15.1 mV), VSS 1.57% (11.0 mV); 199.4 mW
on the workload at TT; 132,201 cells, 58.3% utilization, 947,791 um of wire; routing,
deck DRC and LVS clean; SRAM reserve 42 ps on all 21 macros; MBIST 5,142 cycles; 16 scan
chains of 1,682 to 1,683 flops, scan flush passes; SLVT 9.06%; bench 9 of 9 in 27.1 s,
coverage 99.68% of lines and 98.87% of branches, mutants 28 of 30 and 16 of 20.

Open at the release
-------------------

Nothing in ``signoff/pending``. ``make signoff`` has not run as one command from a clean
checkout with an empty build folder for flow-25: its synthesis, floorplan and placement
databases are flow-23's, whose input checksums are those of c0dc397. The worst hold slack
(+3.0 ps at FF) is short of the 4 to 6 ps that a chip's flat timing may lose against the
block alone. The other weaknesses listed in the README (section Status) stay.
