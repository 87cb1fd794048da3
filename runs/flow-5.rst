flow-5: placement of the current RTL, stopped in repair_design
==============================================================

The RTL of commit 70202f2 through synthesis, floorplan and global placement with 8
threads, then the flow's ``repair_design``. Synthesis gave 121,255 cells, the die came
out at 386.64 x 193.32 um for 54%, and the 16 chains held 1,373 to 1,374 flops.

``repair_design`` covered its first 67,000 vertices in seven minutes and then slowed to
about a thousand vertices in three to five minutes. A stack sample of the process showed
it inside ``EstimateParasitics::updateParasitics`` under ``RepairDesign::repairNet``: after
each buffer it places, it estimates the whole net again. The largest signal net was
``scan_en`` after its port buffer, with 22,287 pins; the next largest had 799.

.. code-block:: text

   22287 net990 SIGNAL
    4960 clk CLOCK
     799 _001758_ SIGNAL

The run was stopped 57 minutes into ``repair_design`` at 110,000 of 116,000 vertices.
``scan_en`` now gets a buffer tree by location when the chains are stitched (commit
be4aa6e), and the same step then took 305 seconds on the next netlist (flow-6).

Global placement timing of this run, before any repair, is not a useful figure: its worst
endpoints, at -5.4 ns, sit behind unbuffered nets of several hundred pins.
