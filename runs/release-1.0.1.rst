Release 1.0.1
=============

Release commit b5aadba. It differs from release 1.0 only in what the detailed route's
memory needs and in how ``make signoff`` runs:

- The supply grid ties the M1 and M2 rails with a V1 cut every 0.54 um instead of every
  0.036 um (dc564d5). The router's peak fell from 48.2 GB to 37.0 GB, and it routed the
  same wires.
- Every stage of the flow runs on a fixed thread count whatever ``NUM_CORES`` says (14 up
  to the router, 6 for the ECO, 8 for the final report and GDS, 4 for the views).
- ``make signoff`` writes the hand-off views before the sign-off compares them (b5aadba).

The RTL, testbench, constraints, tree step and views are those of release 1.0.

How it was built and judged
---------------------------

- Database: run flow-21 (flow-21 record). ``make signoff NUM_CORES=14
  SIGNOFF_FLAGS=--record`` from a clean checkout of dc564d5 with an empty build folder
  built the block to GDS in 3 h 37 min. Its detailed route peaked at 37,028,592 KB in
  40 min 17 s. Its sign-off failed only in the rebuilt check, since that ``make signoff``
  did not write the views it compares.
- ``make views`` at b5aadba wrote views equal byte for byte to the committed ones.
- ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` at b5aadba on that build folder:
  ``SIGNOFF PASS porgy: 29 passed; not applicable: frozen, antenna, levels, faults, record``, and the
  project's own checks passed.
- ``signoff run signoff/porgy.toml --release -D build=<flow-21 build>/porgy -j 7`` from a clean checkout
  of b5aadba on the same database, side by side with the run above:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS porgy: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives release true and no check left unrun. The record run renewed
``runs/signoff.csv`` with the same 20 figures as flow-20's.

Figures
-------

As in release 1.0, except the drop: setup +6.1 ps at SS, hold +11.4 ps at SS and +3.1 ps
at FF in every mode; no register clock pin over 60 ps at TT (worst 53.9 ps); every port
register inside the 42.1 ps window (worst 31.7 ps); no slew or load over its limit; IR
drop VDD 2.15% (15.0 mV), VSS 1.62% (11.4 mV); 199.7 mW on the workload at TT; 137,210
cells, 58.9% utilization, 989,595 um of wire; routing, deck DRC and LVS clean; SRAM reserve
42 ps on all 21 macros; MBIST 5,142 cycles; 16 scan chains of 1,680 to 1,681 flops, scan
flush passes; SLVT 6.94%.

Open at the release
-------------------

Nothing in ``signoff/pending``. ``make signoff`` has not run as one command from a clean
checkout of b5aadba with an empty build folder: the build and the passing sign-off came
from two runs of it at dc564d5 and b5aadba, whose flow inputs are the same. The weaknesses
listed in the README (section Status) stay.
