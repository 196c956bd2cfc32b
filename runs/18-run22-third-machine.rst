.. ----------------------------------------------------------------------------
.. 18-run22-third-machine.rst : run 22, run 21 again on a third machine
.. ----------------------------------------------------------------------------

==============================================
Run 22: run 21 again on a third machine
==============================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 From synthesis to the global route
====================================

The session of 2026-12-26 evening started on a new machine (15 cores of an
AMD EPYC, 47 GB), with every build folder of the last machine gone, run
21's saved second repair among them. Run 22 therefore starts from a clean
build folder with the RTL of commit 294f854 and the flow of commit 864ff31,
which is run 21's flow with the route saving after iteration 1. Every stage
before the detailed route ran on eight threads but the global route, which
ran on four (three global routes ran side by side, section 2).

Every figure that run 22 reached equals run 21's (Table 1), so the flow
repeats across machines at a fixed thread count, and the global route's
figures do not move between four and eight threads.

.. list-table:: Table 1. Run 22 against run 21 (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Run 21
     - Run 22
   * - synthesis
     - 162,059 cells, 36,319 flops
     - 162,059 cells, 36,319 flops
   * - detailed placement
     - -2.7 ps, -25.6 ps TNS
     - -2.7 ps, -25.6 ps TNS
   * - repair after the tree
     - -37.2 ps, -2.5 ns, hold -0.9 ps
     - -37.2 ps, -2.49 ns, hold -0.9 ps
   * - global route
     - -116.5 ps, -7.83 ns, hold -0.4 ps, 2,586,698 um, no overflow
     - -116.5 ps, -7.83 ns, hold -0.4 ps, 2,586,698 um, no overflow
   * - first repair on the global route, before its repair
     - -128.7 ps, -13.42 ns
     - -128.7 ps, -13.42 ns
   * - first repair on the global route, after its new route
     - -108.1 ps, -1.18 ns, hold -13.8 ps, 318 slew pins, 2,601,159 um
     - -108.1 ps, -1.18 ns, hold -13.8 ps, 318 slew pins, 2,601,159 um; 4,459
       slew buffers, 107 setup buffers, 1,437 resized, 111 swaps, 1 clone,
       825 hold buffers, as in run 21
   * - second repair on the global route, after its new route
     - -142.8 ps, -0.28 ns, hold +3.2 ps, 106 slew pins (worst 393.4 ps),
       2,601,045 um
     - -142.8 ps, -0.28 ns, hold +3.2 ps, 106 slew pins (worst 393.4 ps),
       2,601,045 um; 855 slew buffers, 3 setup buffers, 142 resized, 14
       swaps, 271 hold buffers, as in run 21

Table 2 gives the stage times on this machine, from the databases' dates.

.. list-table:: Table 2. Stage times in minutes
   :header-rows: 1

   * - Stage
     - Run 19 (first machine)
     - Run 20 or 21 (second machine)
     - Run 22 (this machine)
   * - synthesis
     - 10
     - 10.4
     - 4.3
   * - floorplan to scan swap
     - 1
     - 1.5
     - 0.7
   * - global placement
     - 4.3
     - 8.0
     - 3.6
   * - stitching, repair, detailed placement
     - 6.2
     - 15.5
     - 7.8
   * - clock tree
     - 3.1
     - 8.1
     - 4.0
   * - repair after the tree
     - 30.7
     - 72.1
     - 48.5
   * - global route
     - 23.1
     - 57.8
     - 63 (four threads; pin access 39 of it)
   * - first repair on the global route
     - 63.4
     - 110 (run 21)
     - 91.2 (eight threads)
   * - second repair on the global route
     - --
     - 60 (run 21)
     - 42.9 (eight threads)

2 Layer adjustments at the global route
=======================================

Run 21's first iteration of detailed routing left half of its 160,845
violations on M2, and a higher share of M2 held back at the global route
was the lead idea to shorten the detailed route (run record *Run 21:
repairs on the global route, routing*, section 2). Two global routes with
more capacity held back on M2 and M3 ran beside run 22's from the same tree
repair, in worktrees of their own whose settings differed in the layer
adjustments alone.

Run 22's route uses 48.9% of M2's and 63.0% of M3's derated capacity, but
only 34.6% of M4, 41.3% of M5, 18.1% of M6 and 23.4% of M7::

   M2             1343688        657140           48.91%             0 /  0 /  0
   M3             1997757       1258343           62.99%             0 /  0 /  0
   M4             1546401        534740           34.58%             0 /  0 /  0
   M5             1699523        702562           41.34%             0 /  0 /  0
   M6             1410328        255792           18.14%             0 /  0 /  0
   M7             1365759        319866           23.42%             0 /  0 /  0

.. list-table:: Table 3. Global routes with more of M2 and M3 held back
   :header-rows: 1

   * - Adjustments (M2, M3, M4, M5; M6 and M7 0.10)
     - Derated M2 and M3
     - Overflow iterations
     - Outcome
   * - 0.25, 0.25, 0.20, 0.10 (run 22)
     - 28.3%, 25.7%
     - 13, 14 min of routing
     - no overflow, 2,586,698 um
   * - 0.50, 0.35, 0.20, 0.10
     - 52.5%, 38.0%
     - 21 begun after 54 min, each 5 to 7 min by then
     - stopped with overflow left
   * - 0.65, 0.50, 0.25, 0.15
     - 69.1%, 50.7%
     - 13 begun after 39 min, slowing
     - stopped with overflow left

Neither variant converged: the router kept overflow on M2 and M3 for
longer than a whole global route takes, and each iteration grew slower.
The demand on those layers is local, where the cells' pins are reached
(1,525,997 of the route's 2,187,490 vias serve pin nodes), so it cannot
move to the empty upper layers; held-back capacity there only turns into
overflow. The lead idea is therefore dropped at this placement. A lower
density of pins on M2 needs the placement itself to change (cell padding or
a lower density in the packer's clusters), which means a new run from
global placement.

3 The clock tree on the first repair
===================================

The own clock check (``flow/clock_check.tcl``, each mode and corner in a
session of its own, the router's parasitics with the platform's layer
values) read run 22's first repair on the global route; run 21's tree was
never checked. Both modes give the same figures.

.. list-table:: Table 4. Clock ``clk`` on run 22's first repair (own check)
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Worst tree slew (ps, limit 80)
   * - SS
     - 316.8
     - 45.3
     - 78.8
   * - TT
     - 249.4
     - 38.1
     - 74.1
   * - FF
     - 214.8
     - 36.0
     - 72.2

The check passes at every corner, but with 1.2 ps of slew and 33 ps of
insertion to spare at SS, where run 19's tree read 320.7 ps, 50.3 ps and
63.0 ps on its second repair. The worst slew at every corner is at a
register clock pin, ``g_ingress[2].u_ingress.g_slot[0].data_q[5]``, and at
TT it is 74.1 ps against the sign-off's 60 ps at register clock pins (run
19: 56.4 ps), so the sign-off's clock check would fail on this tree unless
the route reads it faster than the router's estimate. The cause of the
change from run 19 (the K4 registers moved to their loads before the tree,
or the tree's own clustering) was not analysed.

4 The repair on the routed database
===================================

The ECO on the routed database (stage ``eco_design``) repaired slew with
the same 27% margin as the repairs before routing, so it would have aimed
at 110 ps on the routed database too. B0's trial on run 20's repaired
global route found 4,996 pins over 110 ps there, after a repair that had
aimed at 110 ps and the new route that followed it; an ECO that
buffers all of them is of the size of run 17's (about 10,000 buffers, whose
incremental route left 332,482 violations after one iteration). From
commit f390af2 the repair on the routed database aims at A0's own 150 ps
less 5% (``flow/settings_eco.tcl``, read by that stage alone, so that the
stages before it keep their stamps). The 5% covers the step from the
flow's extraction to the sign-off's, which read 1,838 and 1,832 pins over
150 ps on run 17. B0 then repairs the pins between 110 and 150 ps itself;
its trial added 2,409 cells against its budget of 4,140, an estimate that
the count on a routed A0 database is still to replace.

5 Detailed routing
==================

Run 22's detailed route started at 03:05 on fourteen threads from the
second repair's database, with jemalloc, in the rounds of commit 864ff31:
the first round ends after iteration 1 and saves
``build/xfb/detail_route.partial.odb``, and a later call goes on from that
save. The pin access took 8.3 min (second machine: 11.6). The first
iteration took 61.6 min and 12.9 h of CPU time (run 21 on the second
machine: 98.8 min and 21.5 h) and left the same 160,845 violations as run
21's, again half of them on M2::

   [INFO DRT-0199]   Number of violations = 160845.
   Short                0      2  12184    715   6792    156   3114    222   2594     46    520     30    384
   eolKeepOut           0      0  41710      0   9779      0   7817      0   2501      0    453      0    128
   [INFO DRT-0267] cpu time = 12:54:39, elapsed time = 01:01:37, memory = 4433.89 (MB), peak = 47813.86 (MB)

At run 21's proportions the whole route takes about 5.2 h on this machine,
and iteration 1, after which the first round saves, about 1.5 h more. Its
second iteration was running when this record was written.

6 Time on this machine
======================

From a clean build folder to the second repair on the global route took
4 h 26 min of stage time (4 h 36 min of wall time, with the two variant
routes of section 2 beside it and the pauses between the stages that were
started by hand). This machine runs synthesis more than twice as fast as the
first machine and the OpenROAD stages between the first machine's speed and
the second's; the repair after the tree and the first repair on the global
route took 1.6 and 1.4 times as long as run 19's. The global route's pin
access took 39 of its 63 minutes on four threads; the two repair passes
run it again on eight.

One ``make signoff`` therefore still spans several working sessions here:
about 4.4 h to the second repair, then the route, whose first iteration
alone took 98.8 min on fourteen threads on the second machine, then the ECO,
fill, views and the whole sign-off (2 h 48 min on the first machine). A
session of eight hours that starts from a clean build folder writes the
route's first save only if that round takes under about 3.5 h.

7 Not done
==========

Run 22's route, its ECO, fill, GDS, views, the own checks and the whole
sign-off run are still to come, and with them every routed figure: setup,
hold, slew, the routed tree, IR, DRC and B0's count. The placement change
that section 2 points to (fewer pins on M2 in the packer's clusters) was
not tried. Nothing of the latency cases 23, 25 and 28 to 31 was changed.
