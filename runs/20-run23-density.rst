.. ----------------------------------------------------------------------------
.. 20-run23-density.rst : run 23, global placement at a density of 0.54
.. ----------------------------------------------------------------------------

================================================
Run 23: global placement at a density of 0.54
================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 23 is run 22 (RTL of commit 294f854) with global placement aimed at a
density of 0.54 instead of 0.60 (commit 3c13749, flow of commit 410dab6),
so that the packer's select and merge logic, where run 22's detailed
router left most of its violations, spreads over more tiles (run record
*Run 22: the tree on the second repair, detailed routing*, sections 3 and
4). It started from run 22's synthesis on the same machine, eight threads a
stage, and its tree repair was stopped by the end of the session of
2026-12-27 and run again in the next.

1 Result
========

The global route ended with overflow after its 30 extra iterations::

  [INFO GRT-0018] Total wirelength: 2803395 um
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies in 22 gcells at x 172 to 174 um and y 84 to 101 um,
which is over the west edge of the line queue's macro 3 (x 171.9 to 180.3
um, y 75.6 to 103.6 um), where only M6 and M7 cross a macro. Table 1
compares the two runs, each figure from the stage's own log or report.

.. list-table:: Table 1. Runs 22 and 23
   :header-rows: 1

   * - Stage
     - Run 22 (0.60)
     - Run 23 (0.54)
   * - Detailed placement, setup at SS (WNS, TNS)
     - -2.7 ps, 0.026 ns
     - -26.6 ps, 0.14 ns
   * - Tree repair, setup at SS before and after
     - -191.7 ps, then -37.2 ps
     - -258.3 ps, then -50.5 ps
   * - Tree repair, hold at FF after
     - -0.9 ps (13,224 buffers)
     - +6.8 ps (12,874 buffers)
   * - Global route, wire
     - 2,586,698 um
     - 2,803,395 um (+8.4%)
   * - Global route, usage of the derated capacity
     - 39.82% (M4 34.6%, M6 18.1%)
     - 43.46% (M4 41.1%, M6 21.0%)
   * - Global route, overflow
     - 0
     - 29 (M6 26, M7 2, M4 1): stage failed

2 Diagnosis and decision
========================

A lower density spreads every cell, not only the packer's dense tiles, so
the nets grow longer: the global route's wire grew by 8.4% and its use of
M4 to M6 by a fifth to a quarter, and setup after the tree repair lost 13
ps. Nets from the packer to the AXI band that cross the line queue's west
column on M6 then overflow there. The tiles' pin counts fell as planned
(section 4 of the record for run 22), but the route as a whole has more to
carry, and whether the detailed router would have taken less time is not
known.

Global placement goes back to a density of 0.60 (commit following this
record), which is run 22's placement. Spreading only the select and merge
logic (a region or padding for those cells alone) remains open; padding
one site on the OA222 and OA22 cells alone changed the pin figures by under
2% (record for run 22, section 4). Run 23's build folder
(/var/cache/xfb/build23) keeps its stages to the global route.
