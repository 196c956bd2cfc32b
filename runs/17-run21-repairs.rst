.. ----------------------------------------------------------------------------
.. 17-run21-repairs.rst : run 21 repaired on the global route
.. ----------------------------------------------------------------------------

==============================================
Run 21: repairs on the global route, routing
==============================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Repairs on the global route
=============================

The machine of the last session was kept, and so were run 21's saved
stages up to global route. Its first repair had not been saved, so both
passes on the global route were run again in this session on eight threads
(RTL 294f854, flow of commit 114b429). Table 1 gives the figures from each
pass's timing report. The first pass reads the route with the layer values
fitted to run 17's extraction and starts 12 ps below the global route's own
report.

.. list-table:: Table 1. Run 21 on the global route (SS setup, FF hold)
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Slew pins over 150 ps
   * - global route
     - -116.5
     - -7.83
     - -0.4
     - 1,406
   * - first pass, before its repair
     - -128.7
     - -13.42
     - +0.4
     - --
   * - first pass, after its new route
     - -108.1
     - -1.18
     - -13.8
     - 318
   * - second pass, after its new route
     - -142.8
     - -0.28
     - +3.2
     - 106 (worst 393.4 ps)

The first pass added 4,459 buffers for slew and capacitance (238 cells
resized), then 107 buffers, 1,437 resized cells, 111 pin swaps and one
clone for setup, and 825 hold buffers, in 110 minutes. The second pass
added 855 buffers in 408 nets for slew, 3 buffers, 142 resized cells and
14 swaps for setup, and 271 hold buffers, in 60 minutes. Both new routes
ended without overflow, at 2,601,159 and 2,601,045 um.

TNS fell to 0.28 ns, and only three endpoints are more than 10 ps below
zero. The second pass made the worst slack worse, because every net is
routed afresh after the repair and a few were routed longer than the
estimate that the repair had sized for. The worst path ends at
``u_packer.g_line[2].hold_data_inverted[440]``::

   5    7.7   68.4  193.4  690.5 ^ _198342_/Y (BUFx2_ASAP7_75t_R)
   2   27.8  233.1  103.4  993.3 ^ _206603_/Y (OA22x2_ASAP7_75t_R)
   1    3.9   48.4  189.2 1182.5 ^ _206615_/Y (OA222x2_ASAP7_75t_R)
                            -142.8   slack (VIOLATED)

Those nets are among the 106 slew misses that the route left. Another
pass would route every net again and move the misses elsewhere, so they
are left to the ECO on the routed database, which reads the extraction.
The setup target for detailed routing (a few ps at global route) is
therefore not met, on three endpoints.

2 Detailed routing in rounds
============================

Run 17's route took 3 h 36 min on eight threads, and this machine takes
about 2.5 times as long a stage, so one call of the router runs longer than
a working session and is lost with it. The route now saves after iteration
1 (run 17: 31,425 violations left after 1 h 40 min, about half of the
route's time) and goes on from that save in a later call (commits 86c19b8
and 403bf8f). A pin that the second call finds without an access point
under a short (DRT-1231) has its net's wires removed before the router runs
again.

Those commits change ``settings_route.tcl``, which the stages from the tree
repair on read. The stamps of the tree repair, the global route and both
repair passes were therefore written again from the new files and their
databases kept, because no stage before detailed routing reads the rounds
(only ``detail_route.tcl`` and ``eco.tcl`` name them). Run 21's detailed
route started at 17:16 on fourteen threads from the second pass's database.

Table 3 compares its first iteration with run 17's. The pin access took
11.6 min. The first iteration used 21.5 h of CPU time in 1 h 39 min, so the
fourteen threads were kept busy, yet it alone took more CPU time than run
17's whole route (19.6 h). It also left half as many violations again as
run 17's, most of them on M2::

   [INFO DRT-0199]   Number of violations = 160845.
   Short                0      2  12184    715   6792    156   3114    222   2594     46    520     30    384
   eolKeepOut           0      0  41710      0   9779      0   7817      0   2501      0    453      0    128
   [INFO DRT-0267] cpu time = 21:30:06, elapsed time = 01:38:50, memory = 4390.25 (MB), peak = 47825.39 (MB)

.. list-table:: Table 3. First iteration of detailed routing
   :header-rows: 1

   * - Run
     - Threads
     - Time (min)
     - Violations after it
     - Peak memory (GB)
   * - 17
     - 8
     - 42.2
     - 108,293
     - 47.8 (whole route)
   * - 21
     - 14
     - 98.8
     - 160,845
     - 47.8

If the later iterations keep run 17's proportions, the whole route takes
about 8.4 h on fourteen threads here, and the part after the save about
6.5 h with the second call's pin access and pass. Fewer wires on M2 at
global route would shorten every iteration. That needs a new global route
and both repair passes (about 3.5 h) and was not started, so that run 21's
route could go on.

The router's end iteration counts inclusively: under an end of 2 the route
went on from iteration 1 (62,277 violations after 143.8 min) into iteration
2, and the session ended before any save was written. Run 21's route is
therefore lost, and the first round now ends at an end of 1, after
iteration 1 (commit of this record), which took 4 h 15 min with the pin
access in run 21.

3 B0's repair before routing
============================

B0's repair (its constraints, margins and buffer limit) was tried on run
20's first-pass database with global-route parasitics, as an early count.
Run 20 has the same RTL and misses only the K4 move. Without releasing
scan enable from case analysis, the slew repair skipped its tree and left
3,704 scan-enable pins up to 163.0 ps. A0's repairs before routing already
release it. The slew repair on the routed database, in A0's ECO and in
B0's, now does the same (commit 81adfc3). Table 2 gives the trial with the
release.

.. list-table:: Table 2. B0's repair on run 20's first pass (B0 constraints)
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins over 110 ps
     - Instances
   * - start
     - -122.7
     - -1.6
     - 4,996
     - 218,010
   * - slew and capacitance
     - -49.4
     - -6.8
     - 0
     - 220,057
   * - hold, 5 ps margin
     - -49.4
     - +5.0
     - 0
     - 220,419

The trial added 2,409 cells against B0's budget of 4,140 (2% of 207,007
cells without taps), resized cells not counted. It was made before A0's own
repair on the routed database and on estimated wires, so it is no B0 count.

4 IR drop before routing
========================

``signoff run --only power,ir`` on run 20's repaired global route stopped
at its extraction ("extraction found no routed net"), so the sign-off's
drop needs a routed database, and the grid's estimate is still to be
calibrated against it.

5 Not done
==========

Run 21's detailed route was running when this record was written. Its ECO,
fill, GDS, views and the whole sign-off run are still to come, and with
them every routed figure: setup, hold, slew, the routed tree, IR, DRC and
B0's count.
