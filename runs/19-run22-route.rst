.. ----------------------------------------------------------------------------
.. 19-run22-route.rst : run 22's tree on its second repair, and its detailed route
.. ----------------------------------------------------------------------------

=======================================================
Run 22: the tree on the second repair, detailed routing
=======================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 22 is run 21's flow (commit 864ff31) on the RTL of commit 294f854,
built from a clean build folder on the third machine (run record *Run 22:
run 21 on a third machine*). This record covers what followed its first
round of detailed routing, in the session of 2026-12-27, on the same
machine and build folder.

1 The tree on the second repair
===============================

The previous record read 74.1 ps at a register clock pin at TT on run 22's
*first* repair, against the sign-off's 60 ps, and compared it with run
19's 56.4 ps, which was read on run 19's *second* repair. A new report,
``make clock-pins-grt`` (``flow/clock_pins.tcl``, a report and no check),
prints the slew at every register clock pin at TT in 5 ps bins and groups
the pins over 60 ps by their clock net. On run 22's first repair
(``grt_repair.odb``, the router's parasitics) it finds two of 38,720
register clock pins over 60 ps, both on one clone of an ingress slot's
clock gate with seven registers within 18.8 x 14.6 um::

   clock pins: corner typ, 38720 register clock pins, 2 over 60 ps
   worst 74.1 ps at g_ingress\[2\].u_ingress.g_slot\[0\].data_q\[5\]$_DFF_P_/CLK
     74.1 ps,   2 pins over,   8 pins on the net, pins within 18.8 x 14.6 um:
       g_ingress\[2\].u_ingress.g_slot\[0\].slot_clk_clone36 driven by
       g_ingress\[2\].u_ingress.g_slot\[0\].u_gate.u_cell_clone36 (ICGx8DC_ASAP7_75t_SL)

On the second repair's database (``grt_repair2.odb``), which is what the
detailed route starts from, no register clock pin is over 60 ps; the worst
is 57.1 ps at ``u_prim_asm.g_bank[0].g_row[1].entry_q[314]``. The own clock
check on that database (function mode, the router's parasitics, each
corner in a session of its own, one thread) gives:

.. list-table:: Table 1. Clock ``clk`` on run 22's second repair (own check)
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Worst tree slew (ps, limit 80)
     - Register clock pins over 60 ps
   * - SS
     - 316.1
     - 45.2
     - 63.8
     - --
   * - TT
     - 247.5
     - 36.5
     - 57.1
     - 0 of 38,720

These match run 19's second repair (320.7 ps, 50.3 ps and 63.0 ps at SS,
56.4 ps at TT). The 74.1 ps was a net of the first repair's global route
that the second repair's route changed; it was not a change of the tree
from run 19. The shift mode and the FF corner were not run on the second
repair. The routed figures are in section 3 when the route ends.

2 The detailed route's second round
===================================

The first round (fourteen threads, from 03:05 on 2026-12-27) ended after
iteration 1 with 62,277 violations and saved
``build/xfb/detail_route.partial.odb`` with its origin file. The machine
and the build folder were still there in the next session, so the second
round was started at 06:09 from the save, in the worktree of run 22 moved
to commit 1611cd7 (whose changes from 864ff31 touch only the repair on the
routed database, records and the README, so no stamp up to the detailed
route moved), with ``make detail_route XFB_THREADS=14``. Its log opens
with ``detail_route: going on from build/xfb/detail_route.partial.odb,
saved after a round to iteration 1``. Pin access took 9.6 min.

A second call of the router starts its iterations again from iteration 0.
Iterations 0 to 2 of that call changed no wire: each left 2,189,226 um of
wire, and iterations 1 and 2 the same 54,665 violations that iteration 0
counted on the saved wires (its own count, against the 62,277 that the
first round reported after its iteration 1). Each still took most of an
hour, since every worker checked its area:

.. list-table:: Table 2. Second round of run 22's detailed route
   :header-rows: 1

   * - Iteration of the second call
     - Violations after it
     - Wire (um)
     - Time (min)
   * - pin access
     - --
     - --
     - 9.6
   * - 0
     - 54,665
     - 2,189,226
     - 61.0
   * - 1
     - 54,665
     - 2,189,226
     - 56.6
   * - 2
     - 54,665
     - 2,189,226
     - 45.3

In a fresh call these three iterations rip up and route every net in each
worker's area; on a database that is already routed they pass over the
nets unchanged, and only from iteration 3 on, where the router rips up the
nets at violations, does the count fall (46,381 at 30% of iteration 3).
A round that goes on from a save therefore costs about 2.7 h here before
it makes progress, which is more than the round before it saved. The
rounds of the flow (a save after iteration 1, ``flow/settings_route.tcl``)
were meant for sessions shorter than the route; with the build folder kept
between sessions they lose time, and a route in one call (about 5.2 h
here) is the better choice where a session can hold it. From commit 410dab6
the route runs in one call (``drt_rounds`` 64); run 23 reads that setting,
which it took before its tree's repair.

3 Where the violations lie
==========================

The router writes its violations at the end of each call
(``build/xfb/reports/detail_route.drc.rpt``). The first round's report,
written after its iteration 1 (62,277 violations in the router's count),
lists 46,465 entries. Two new reports read it: ``flow/pin_map.tcl`` writes
the signal pins, cell area and masters of each 10 um tile of the second
repair's database, and ``flow/drc_map.py`` maps the violations and joins
the two (``make drc-map``; both are reports, not checks, and the map
script fails on a line it can't read and on an empty report, each seen
once). Excerpt::

   violations 46465
   by layer: M2 16583, M3 14053, M4 8793, M5 3227, V3 1528, V4 974, M6 555, V2 241, M1 180, M7 137, V5 102, V6 92
   by type: Lef58EolKeepOut 10000, Metal Spacing 9741, Short 9320, Rect Only 6948, Lef58SpacingEndOfLine 5991, Lef58CutSpacingTable 2593, Recheck 1520, Cut Short 344, NS Metal 5, Corner Spacing 3
   map of 10 um tiles, north up: '.' under 10 violations, a digit n for 40n to 40n+39, '#' 400 or more
     300 001.000010...........
     290 1100000111......1111.
     280 11.0.000010....01121.
     270 00.1.00001000.001120.
     260 03.8..000101..001131.
     250 1113001100011.000111.
     240 13.30111001100001200.
     230 10.1.001001100000000.
     220 44.2.1.0000000000....
     210 6312020100.000000.1..
     200 23020101000000001010.
     190 34.302010000000011000
     180 22.00300.00110001.0.0
     170 25224200000010.00.0..
     160 23.3.110000000001.00.
     150 14.2031000012011100..
     140 24.303.0001121012000.
     130 34272500001352112.000
     120 21.2010001646#643.0..
     110 23.4.21011646##25310.
     100 32.3.1000177###54310.
      90 22030101027####77.1..
      80 24.3.201129832253.1.0
      70 11.1.1000155431463.0.
      60 12.3.200003483324100.
      50 13042100.16#9#52110..
      40 21.0.000004#3#9471...
      30 21.30101103#577340...
      20 10.0.100001221111....
      10 0211.100101111011....
       0 ..000000.00000.......
   worst ten tiles hold 17.7%: (130, 90) 1361, (130, 110) 1181, (130, 100) 991, (120, 100) 813, (120, 90) 809, (110, 40) 761, (110, 50) 604, (140, 100) 584, (130, 40) 574, (130, 50) 560
   signal pins of a tile against its violations (mean, max):
         0 to   199 pins:   62 tiles,     3.9,    25
       200 to   399 pins:   11 tiles,     5.5,    20
       400 to   599 pins:   21 tiles,    19.6,   137
       600 to   799 pins:   33 tiles,    31.7,   171
       800 to   999 pins:   29 tiles,    30.7,   103
      1000 to  1199 pins:   70 tiles,    55.0,   352
      1200 to  1399 pins:  162 tiles,    59.7,   423
      1400 to  1599 pins:  181 tiles,   108.6,  1181
      1600 to  1799 pins:   44 tiles,   194.3,   761
      1800 to  1999 pins:    3 tiles,   665.3,  1361
     median 1314 pins a tile
   the worst tiles: pins, cell area in the tile of 100 um2, and masters:
     (130, 90) 1361 violations: 1892 pins, 66 um2, OA222x2:165,BUFx3:122,BUFx2:111,BUFx4f:40,SDFHx1:24,BUFx6f:18
     (130, 110) 1181 violations: 1541 pins, 58 um2, BUFx4f:105,OA222x2:101,BUFx3:94,BUFx2:66,INVx2:40,OA22x2:24
     (130, 100) 991 violations: 1516 pins, 54 um2, OA222x2:87,BUFx4f:70,BUFx3:69,OA22x2:67,BUFx2:60,INVx2:31
     (120, 100) 813 violations: 1404 pins, 51 um2, OA222x2:103,BUFx4f:72,BUFx2:51,BUFx3:34,OA22x2:34,SDFHx1:18

Two clusters south of the centre, about x 110 to 150 um at y 80 to 130 um
and x 100 to 150 um at y 30 to 60 um, hold the worst tiles: ten tiles of
the 616 hold 17.7% of the violations, up to 1,361 in one tile of 100 um2.
They are the packer's select and merge logic that the previous records
found behind the loss of setup between placement and route: each of these
tiles holds 90 to 180 OA222x2 and OA22x2 cells (eight and six pins) and
200 to 300 buffers that the repairs added on the long nets into them,
1,400 to 1,900 signal pins against a median of 1,314, at only 50% to 66%
cell area. Across the block the violations follow the pins of a tile
(about 60 a tile up to 1,400 pins, 109 from 1,400 to 1,599, 194 from
1,600 to 1,799 and 665 above), and most are on M2 to M4, where the pins
are reached and the long nets' via stacks climb to M6 and M7. The west
columns beside the store macros and the supply's M3 edges (7,046 entries
name VDD or VSS) are a second, smaller share.

A placement that spreads the select and merge cells, by padding the OA222
and OA22 masters or by placing the logic by dword lane beside the line
registers it feeds as the closure work plans it, is the change that
these figures point to for a shorter route. It needs a new placement and
so a new run from global placement; it was not tried in this session,
whose cores held run 22's route.

4 Spreading the select and merge logic, judged at detailed placement
=====================================================================

Two trials ran from run 22's scan-swapped database (the same synthesis,
floorplan, pins, macros, taps and grid) to detailed placement on four
threads, in worktrees of their own, and were judged by the signal pins of
each 10 um tile (``flow/pin_map.tcl``) against run 22's detailed
placement, since the violations follow the pins of a tile (section 3):

* A: global placement at a target density of 0.52 instead of 0.60, and a
  padding of one site on each side of the OA222x2 and OA22x2 masters in
  the detailed placement;
* B: the density alone.

The placer takes no target below the free area's share: it raised 0.52 to
a uniform 0.54 (``GPL-0302 Target density 0.5200 is too low for the
available free area. Automatically adjusting to uniform density 0.5400``).
Its movable area was the same in A as in run 22 (28,670.866 um2), so the
padding acted in the detailed placement alone.

.. list-table:: Table 3. Signal pins a tile after detailed placement
   :header-rows: 1

   * - Placement
     - Worst tile
     - 99th percentile
     - Tiles over 1,400
     - Tiles over 1,600
     - Setup WNS / TNS at detailed placement
   * - run 22 (0.60)
     - 1,832
     - 1,658
     - 125
     - 14
     - -2.7 ps / -25.6 ps
   * - A (0.54, padding)
     - 1,712
     - 1,579
     - 53
     - 5
     - -21.6 ps / -533.9 ps
   * - B (0.54)
     - 1,730
     - 1,583
     - 56
     - 5
     - -26.6 ps / -139.9 ps

The density moves the pins; the padding of one site changes them by under
2% and costs 394 ps of TNS, so it is not used. B's worst path at detailed
placement is a long wire from primitive assembly to the packer's write
pointer (nine BUFx3 in a row), within the entry bar of -47 ps. The tiles
that held run 22's worst violations hold 1,060 to 1,641 pins in B against
1,382 to 1,832. Whether that shortens the route is judged by the next run
at global route and in detailed routing; from commit 3c13749 the
flow places at 0.54 (run 23).

Run 22's second round was stopped at 11:13 during iteration 5, after
iteration 3 (73.7 min) had left 23,351 violations and iteration 4 (46 min)
16,908. At about a quarter fewer violations an iteration, the route would
have ended after this session, and a round that is stopped saves nothing,
so the cores went to run 23. The first round's save stays in run 22's
build folder.

5 A call of the router on a routed database, on a small design
==============================================================

The passes of section 2 were tried on the platform's own small ``gcd``
design, routed by the installed flow (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk``, two cores, 2.5 min;
its route ends with no violation after four iterations). Each test below
is one OpenROAD session on two threads with ``set_routing_layers -signal
M2-M7``:

.. list-table:: Table 4. Calls of the router on gcd
   :header-rows: 1

   * - Test
     - Iterations 0, 1, 2 of the call (violations, wire)
     - End
   * - a save after iteration 0 of a first call (63 violations), then
       ``detailed_route -droute_end_iter 64``
     - 49, 49, 49; 765 um each time
     - 0 after iteration 3
   * - the clean route with the wires of five nets removed, then the same
       call
     - 4, 4, 4; 758 um each time
     - 0 after iteration 3
   * - the clean route, the same call
     - 4, 4, 4; 758 um each time
     - 0 after iteration 3
   * - the save of the first test, ``detailed_route -single_step_dr``,
       then ``drt::step_dr`` with arguments ``7 0 3 8 0 0 1.0 1 1`` (one
       pass that rips up all, which finds the violations) and five steps
       ``7 OFFSET 8 8 32 0 0.95 0 0`` (ripping up at violations, offsets
       0, -2, -5, 0, -1), then ``drt::step_end``
     - 144 after the pass; 8, 1 and 0 after the first three steps
     - 0; a later call counts 4 on it, as on the flow's own clean route

So the passes are the router's behaviour on any routed database, also for
the five nets an ECO would touch, and the router's own stepping interface
reaches the repair at violations after one pass instead of three. The
steps' costs above are a guess of the router's own schedule for its
iterations from 3 on, which was not read from its source; on gcd they
converged in three steps. Built into the flow's route from a save, its ECO
route and B0's, this would save two passes (about 1.7 h here) each time;
that is not done yet.

6 The route in steps
====================

The flow routes in steps from commit d2fc803 (``xfb_route_steps`` in
``flow/route_access.tcl``, schedule ``xfb(drt_steps)`` in
``flow/settings_route.tcl``). The arguments of ``drt::step_dr`` are, as
the OpenROAD binary's own usage line names them, ``size offset mazeEndIter
workerDRCCost workerMarkerCost workerFixedShapeCost workerMarkerDecay
ripupMode followGuide``. Each test below is one session on gcd, two
threads, as in section 5.

.. list-table:: Table 5. Steps on gcd
   :header-rows: 1

   * - Test
     - Violations
   * - first step ``7 0 3 8 0 0 1.0 1 1`` on the global route
     - 115 (the router's own iteration 0: 63)
   * - the same with ``workerFixedShapeCost`` 8: ``7 0 3 8 0 8 1.0 1 1``
     - 63
   * - variants: DRC cost 16 or 32; marker cost 32; ``mazeEndIter`` 1;
       ``followGuide`` 0
     - 115, 116, 85, 169, 215
   * - after ``7 0 3 8 0 8 1.0 1 1``: ``7 -2 3 8 8 8 0.95 1 1``
     - 9 (router: 9); variants: marker cost 32, 18; ``followGuide`` 0,
       11; both, 29; both with ``mazeEndIter`` 8, 5; fixed-shape cost 0, 33
   * - the four steps ``7 0 3 8 0 8 1.0 1 1``, ``7 -2 3 8 8 8 0.95 1 1``,
       ``7 -5 3 8 8 8 0.95 1 1``, ``7 0 8 8 32 8 0.95 0 0``
     - 63, 9, 8, 0 (router: 63, 9, 8, 0)
   * - section 5's save after iteration 0, a first step of ripup mode 0,
       2, 3 or 4 (``7 0 3 8 0 0 1.0 M 1``), then five steps at violations
     - modes 0 and 2 find no violation (0 throughout, nothing routed);
       modes 3 and 4 find 49, as the router's own call does on that save,
       and the first step at violations reaches 0
   * - the same save, ``7 0 3 8 0 8 1.0 3 1`` then ``7 0 8 8 32 8 0.95 0 0``
     - 49, then 0
   * - the clean route with five nets' wires removed (an ECO), mode 3
       then one step at violations
     - 4, then 0; no net left without wires
   * - the flow's procedure on the global route with ``XFB_ROUTE_STOP``
       45 s ahead: it stopped after step 0 (63), ended the route and the
       database was saved; a second session went on from the save at step
       1
     - 49 after the pass of mode 3, then 9, 8, 0 after steps 1 to 3
   * - the procedure with a first step of 99 (bad input)
     - fails: ``step 99 is not in a schedule of 65``

So steps 0 to 3 of the schedule give the router's own first four
iterations on gcd violation for violation, and a pass of ripup mode 3
finds a routed database's violations without changing its wires, as the
router's own first iteration on such a database does, after which the
steps at violations go on at once. The later steps (4 to 64: offsets 0
to -6 at rising DRC and marker costs, with a pass over every net between
groups) follow the router's pattern as far as the project knows it; gcd
ends at step 3 and does not test them. A route that goes on from a save
pays one pass of mode 3 (the first iteration of section 2 took 61 min on
fourteen threads) instead of the three of section 2. The routes of the
ECO (``eco``), of the antenna repair and of B0 (``b0_route``) start with
the same pass and then step 3.

7 Run 22's route in steps
=========================

Run 22's route went on from the save of its first round (after iteration
1, 54,665 violations) with the stage ``detail_route`` of commit d2fc803 on
twelve threads, run by hand in a worktree of that commit whose build folder
is run 22's (``make`` would rebuild every stage, since the settings files
changed after run 22). The save's origin file named iteration 1 as the
last done, and was rewritten to name step 2 as the next. The router's pin
access took 17 min. Table 6 gives each step from the stage's log.

.. list-table:: Table 6. Run 22's route in steps, twelve threads
   :header-rows: 1

   * - Step
     - Violations after it
     - Time
   * - pass of ripup mode 3 on the save
     - 54,665, the count of the first round at its save
     - 75 min
   * - 2 (``7 -5 3 8 8 8 0.95 1 1``, every net)
     - 66,904
     - 72 min
   * - 3 (``7 0 8 8 32 8 0.95 0 0``, at violations)
     - 27,708
     - 48 min
   * - 4 (``7 -1 8 8 32 8 0.95 0 0``)
     - 19,571
     - 33 min
   * - 5 (``7 -2 8 8 32 8 0.95 0 0``)
     - 15,925
     - 26 min
   * - 6 (``7 -3 8 8 32 8 0.95 0 0``)
     - 13,538
     - 22 min

The pass of mode 3 found the save's own count, so the route went on where
the first round had left it, at the cost of one pass instead of the three
of section 2. Step 2, the router's third pass over every net, raised the
count by 22% on this design, and the first step at violations then took
it to 27,708, 51% of the save's count. Steps 3 to 6 removed 59%, 29%, 19% and 15% of
what was left, each in less time than the one before, so the share falls
from step to step, and how many steps the route still needs is not known.

The router's workers held up to 46.5 GB at twelve threads, on a machine of
47 GB. A synthesis started beside it (run 24, a clean build of commit
cf8bfbd) pushed 22 GB into swap, and the router stood still (93% idle in
``vmstat``) until the synthesis was stopped, two minutes in. Nothing larger
than a CI run (two threads) ran beside the route after that, and a later
route should take eleven threads or fewer. The route ran with
``XFB_ROUTE_STOP`` at 20:00, so that it would save before the session's
end; the session ended at about 17:55, during step 7, and the route ended
with it without a save, so steps 2 to 6 were lost and the save of the
first round stayed the only one (section 8).

8 Run 22's route in steps, second session
=========================================

The next session (2026-12-27 evening) went on from the same save, with
the same stage of commit d2fc803 on twelve threads, by hand as in section
7. The origin file was rewritten to name step 3 as the next, so that step
2, the pass over every net that raised the count in section 7, was left
out. ``XFB_ROUTE_STOP`` was set to 01:20, 6 h 50 min after the session's
first step. Table 7 gives each step from the stage's log.

.. list-table:: Table 7. Run 22's route in steps, second session, twelve threads
   :header-rows: 1

   * - Step
     - Violations after it
     - Time
   * - pin access
     - --
     - 7 min
   * - pass of ripup mode 3 on the save
     - 54,665
     - 50 min
   * - 3 (``7 0 8 8 32 8 0.95 0 0``, at violations)
     - 22,054 (section 7: 27,708 after steps 2 and 3)
     - 54 min
   * - 4 (``7 -1 8 8 32 8 0.95 0 0``)
     - 15,795 (section 7: 19,571)
     - 32 min
   * - 5 (``7 -2 8 8 32 8 0.95 0 0``)
     - 13,134 (section 7: 15,925)
     - 33 min
   * - 6 (``7 -3 8 8 32 8 0.95 0 0``)
     - 11,106 (section 7: 13,538)
     - 32 min
   * - 7 (``7 -4 8 8 32 8 0.95 0 0``)
     - 9,984
     - 28 min
   * - 8 (``7 -5 8 8 32 8 0.95 0 0``)
     - 9,008
     - 23 min
   * - 9 (``7 -6 8 8 32 8 0.95 0 0``)
     - 8,317
     - 23 min
   * - 10 (``7 0 8 16 32 8 0.95 0 0``)
     - 7,557
     - 21 min
   * - 11 (``7 -1 8 16 32 8 0.95 0 0``)
     - 6,737
     - 20 min
   * - 12 (``7 -2 8 16 32 8 0.95 0 0``)
     - 6,256
     - 22 min
   * - 13 (``7 -3 8 16 32 8 0.95 0 0``)
     - 5,919
     - 22 min
   * - 14 (``7 -4 8 16 32 8 0.95 0 0``)
     - 5,695
     - 23 min
   * - 15 (``7 -5 8 16 32 8 0.95 0 0``)
     - 5,426
     - 18 min

Without step 2, the first step at violations removed 60% of the save's
count, and step 5 ends 18% under section 7's figure for the same step,
66 min sooner. Steps 4 to 7 removed 28%, 17%, 15% and 10% of what was
left; steps 5 and 6 took longer than in section 7 for fewer violations,
with placement trials (two or three threads) and a CI run (two) beside
the route. The router's resident memory still rose to 40 to 48 GB
within each step up to step 4 and fell to about 10 GB between its
batches of workers; two placement trials started beside the pass of mode 3
pushed 17 GB into swap and left the router 73% idle for a few minutes,
until they were stopped.

The route stopped before step 16 at 01:00, since that step would have
ended after the stop time, and saved (``route steps: stopped before step
16``; origin file naming step 16; the stage failed as designed after 410
min). The router's report of the save, mapped by ``flow/drc_map.py``
against the pins a tile of run 22's global route, gives::

   violations 5426
   by layer: M2 1538, M4 1374, M5 1075, M3 981, V3 158, M6 111, V4 79, M1 50, M7 23, V5 19, V2 13, V6 5
   by type: Rect Only 1572, Lef58EolKeepOut 1288, Metal Spacing 1278, Short 723, Lef58SpacingEndOfLine 280, Lef58CutSpacingTable 241, Cut Short 33, Min Width 6, Recheck 3, Min Area 2
   worst ten tiles hold 52.1%: (130, 90) 528, (130, 110) 451, (120, 90) 448, (130, 100) 446, (120, 100) 434, (140, 100) 191, (140, 110) 144, (140, 90) 85, (30, 260) 62, (30, 240) 40

Five tiles at x 120 to 140 um and y 90 to 120 um hold 2,307 of the 5,426
violations (43%), in the middle of the first cluster, and most of the
block is under ten a tile. The later steps remove a falling share (11%,
7%, 5%, 4% and 5% in steps 11 to 15), so the route now stands on the
rotators' core (record *Global placement trials against the packer's pin
clusters*, section 3). The next step in the schedule, 16, is the last of
the second group of costs, and step 17 is a pass over every net.

