flow-18
=======

flow-17's flow with the scan reorder's trace to ``scan_out`` corrected, from the tree step
to sign-off. It ran on a branch whose commits were not kept; the same correction is on
main in the commit that adds this record, and this record keeps the figures that the run
printed. The run's databases are gone, so nothing here was read again from them.

Change against flow-17
----------------------

The reorder follows each chain's end back from ``scan_out`` through the pass cells that
drive nothing else to the old last register's own output net (flow-17 stopped at the
first net that carried that output through buffers, which was the port buffer's own
output, and so moved the port).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-17
     - flow-18
   * - tree step
     - spread 156.9 ps, 313 hold buffers
     - same figures; 0 scan ports without a buffer, all 16 ``scan_out`` buffers kept
   * - global route: wire, hold buffers, setup (flow estimate), time
     - 1,258,726 um, 377, -17.6 ps, 25 min 49 s
     - 1,259,593 um, 28, -16.7 ps, 34 min 57 s
   * - detailed route
     - 0 violations, 35 min 05 s, 48.4 GB
     - 0 violations, 40 min 41 s, 47.7 GB
   * - after the flavour ECO (its own reading)
     - setup +9.1, hold +11.2 SS / -1.5 FF, 1 slew pin
     - setup +0.9, hold +5.1 SS / +2.2 FF, 5 slew pins
   * - sign-off
     - SIGNOFF OPEN, 28 passed, open: electrical
     - SIGNOFF FAIL, 27 passed, failed: clocks, open: electrical

Sign-off's ``port_buffers`` passed: the correction works. ``electrical`` kept only the
five slew pins at SS (worst ``_151333_/A2`` 332 ps, ``_150921_/A2`` 327 ps), 22% above
the repair target at global route (15% inside 320 ps). ``clocks`` failed on five
register clock pins over 60 ps at TT, worst 81.7 ps at
``u_apply.g_row[0].u_row.g_group[0].bist_select_q$_DFF_P_/CLK``; flow-17 had none
(worst 53.6 ps). The cause was not found before the run's databases were lost.

Decided
-------

- The reorder correction stays (flow-19 runs it from the tree step on).
- Global routing's repair works 25% inside the slew limit in flow-19.
- flow-19 reads every register clock pin's slew at TT after global and after detailed
  routing, to find the clock net behind a repeat of the TT clock-slew miss before
  sign-off.
