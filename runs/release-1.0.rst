Release 1.0
===========

Release commit 3005b59: the RTL, flow, constraints, views and sign-off configuration of
8c24e5f, with the flow-20 record, README, integration notes and test description on top
(3005b59 changes only ``README.md``, ``doc/`` and ``runs/``).

How it was built and judged
---------------------------

- Database: run flow-20 (``runs/flow-20.rst``): flow-19's synthesis and placement (flow
  inputs of b920382), the tree step with the macro split and routing (2d15a58), the flavour
  ECO and the finish. ``make views NUM_CORES=4`` wrote the views from it; the LEF and the
  SS and FF models were committed at 8c24e5f (``make views-check``: 12 arcs within 1.0 ps).
- ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` from a clean checkout of 8c24e5f
  (same flow and sign-off inputs as the release commit): SIGNOFF PASS, and the project's
  own checks passed (flow-20 record, section Sign-off).
- ``signoff run signoff/porgy.toml --release -j 11`` from a clean checkout of 3005b59 on
  the same database (its report: release true, no check left unrun):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna, levels, faults

At the release commit (tree clean, after the release record was committed) the parts of
``make signoff`` that follow the sign-off run were run again on the same database, and
passed: ``make checks`` (slvt_share 6.94%, sram_reserve 21 macros keep 42.0 ps, four_state
rtl, scan_flush 16 chains and 0 failures, mbist_cycles 5,142 from the release run's own
MBIST log, bist_copies), ``make checks-selftest`` (each check failed on its bad input) and
the floorplan check with its failing case (101 passed, 0 failed). ``make views`` found the
views up to date with the flow-20 database ("Nothing to be done"). ``make signoff`` was
not run as one command at the release commit: its sign-off run is the release run above,
and the release commit changes no input of the flow, the sign-off or the own checks.

Clean rebuild
-------------

Release 1.0 cannot be rebuilt from its checkout on a machine of the project's kind.
``make signoff NUM_CORES=14`` from a clean checkout of 5f56496 (the release 1.0 inputs),
with an empty build folder, on a machine of 15 cores and 48 GiB (48,327 MB), was killed
in detailed routing for lack of memory, 3 h 27 min into the run:

.. code-block:: text

       Completing 70% with 14569 violations.
       elapsed time = 00:16:44, memory = 46614.29 (MB).
   Command terminated by signal 9
   Elapsed time: 43:07.17[h:]min:sec. CPU time: user 29462.29 sys 1011.13 (1177%). Peak memory: 49014664KB.
   Out of memory: Killed process (openroad.bin) total-vm:50019580kB, anon-rss:49014396kB

Everything before the router repeated flow-20 exactly (1,797 gate clones, 628 cluster
buffers, 4,380 and 395 hold buffers, 29,208 violations after the router's first pass).
The router's memory reached 49.0 GB in its second pass. flow-17 to flow-20 peaked at 48.2
to 48.8 GB, within a few hundred megabytes of the machine. Release 1.0.1 removes the
cause (release 1.0.1 record).

Figures
-------

As in the flow-20 record and ``runs/signoff.csv``: setup +6.1 ps at SS, hold +11.4 ps at
SS and +3.1 ps at FF in every mode; no register clock pin over 60 ps at TT (worst
53.9 ps); every port register inside the 42.1 ps window (worst 31.7 ps); mean insertion
377.9 / 283.5 / 229.6 ps at SS / TT / FF; no slew or load over its limit; IR drop VDD
2.04% (14.3 mV), VSS 1.46%; 199.7 mW on the workload at TT; 137,210 cells, 58.9%
utilization, 989,595 um of wire; routing, deck DRC and LVS clean; SRAM reserve 42 ps on
all 21 macros; MBIST 5,142 cycles; 16 scan chains of 1,680 to 1,681 flops, scan flush
passes; SLVT 6.94%.

Open at the release
-------------------

Nothing in ``signoff/pending``. The weaknesses that stay are listed in the README
(section Status): the design's size against the planned 50,000 cells, the flops behind two
clock gates about 52 ps late after the tree step and the hold buffers that costs, the
ECO limited to threshold flavours, and mutant 113.
