flow-2: first floorplan and global placement
============================================

The committed synthesis script on the RTL of synth-1 (solver write not yet fixed), then
the team's floorplan, power grid, scan swap, global placement and scan stitch. The run
served the flow's scripts and settings; its netlist was not carried further.

.. code-block:: text

   synthesis     164,360 cells, 21,748 um2, 24,800 flops, 295 clock gates, 10% SLVT
   floorplan     die 412.56 x 206.28 um, core utilization 53.62% (target 54)
   global place  16 chains of 1,550 flops, floorplan check 101 passed, flow checks 0 failed
   repair        repair_design stopped by hand after 30 minutes (132k of 160k nets)

Findings and what followed:

- ``repair_design`` was the bottleneck at this size, and timing-driven global placement
  spent ten minutes on its first buffering pass. Timing-driven placement is off, and
  timing is repaired after detailed placement.
- Five synthesized clock gates had their enable tied high. OpenSTA leaves the registers
  behind such a gate untimed, so the scan swap removes them.
- ``signoff run --early`` failed only its ``sdc`` group, for ports that the locked limits
  do not name (``scan_*`` and every port in ``shift``) and for the port drivers and
  loads. Those entries are now in the sign-off configuration.
- Before placement, 3,224 paths failed, the worst at -368 ps from the fetch's source row
  address. The fetch was reworked with the other large units.
