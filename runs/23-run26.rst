.. ----------------------------------------------------------------------------
.. 23-run26.rst : run 26, run 25 again on a new machine
.. ----------------------------------------------------------------------------

=========================================
Run 26: run 25 again on a new machine
=========================================

1 From synthesis to the second repair on the global route
=========================================================

The session of 2027-01-01 began on a new machine (15 cores, 47 GB, a
48 GB swap file added by hand) with an empty ``/var/cache``, so run 25's
saves were gone. Run 26 lays out the RTL of commit 7a713a2 with the flow
of commit c7d1104 for the stages up to the second repair on the global
route (their scripts and settings are unchanged since), from a clean build
folder, with ``make grt_repair2 XFB_THREADS=12`` started at 06:27.

Every figure that run 26 reached before its detailed route equals run
25's (Table 1), as run 22's did run 21's on another machine.

.. list-table:: Table 1. Run 26 against run 25 (each stage's timing report)
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 26
   * - synthesis
     - 162,286 cells, 36,319 flops
     - 162,286 cells, 36,319 flops
   * - detailed placement
     - -4.6 ps, -16.0 ps TNS; hold -6.1 ps at FF, +11.2 ps at SS, both modes
     - the same
   * - repair after the tree
     - -31.4 ps, -1.92 ns; hold +0.6 / +26.2 ps; 4,580 slew buffers,
       12,840 hold buffers
     - the same
   * - global route
     - -185.3 ps, -6.00 ns; hold +0.7 / +19.4 ps; 2,564,355 um, no overflow
     - the same
   * - first repair on the global route
     - -57.0 ps, -1.56 ns; hold -5.4 / +20.2 ps; 644 hold buffers,
       2,580,334 um
     - the same
   * - second repair on the global route
     - -46.9 ps, -98.8 ps; hold +3.4 / +24.0 ps both modes; 240 hold
       buffers, 2,587,114 um
     - the same; 57 pins over 150 ps of slew (worst 371.7 ps), four
       endpoints below zero (worst on ``u_packer.k4_asm_pick[169]``)

Table 2 gives the stage times on this machine from the databases' dates,
against run 25's total of 3 h 38 min.

.. list-table:: Table 2. Run 26 stage times (twelve threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 3.5
   * - floorplan to scan swap
     - under 1
   * - global placement
     - 5
   * - stitching, repair, detailed placement
     - 7
   * - clock tree
     - 5
   * - repair after the tree
     - 27
   * - global route
     - 21
   * - first repair on the global route
     - 62
   * - second repair on the global route
     - 35
   * - total, synthesis to the second repair
     - 166 (06:27 to 09:13)

The own clock check on the second repair's database (``make
clock-check-grt``, six cases of two threads side by side, 11:29 to 11:37,
after the route had stopped) ends ``CLOCK CHECK PASS`` in every case, with
run 25's figures (run record *Run 25: pointer wrap mend and hold of both
modes*, Table 3): clk insertion 319.0 ps, skew 45.4 ps and worst tree slew
56.7 ps at SS; no tree pin over 49.8 ps at TT; 213.9 ps and 33.6 ps at FF;
ring_clk 77.3 ps and 3.6 ps at SS. These are the global route's
estimates; the routed tree has not been read.

2 Detailed route
================

The detailed route started at 09:19 from the second repair's database,
with ``make detail_route XFB_THREADS=14 XFB_ROUTE_STOP="2027-01-01
11:55"``, the stage of commit d0e32cc (jemalloc), in steps of the schedule
``xfb(drt_steps)``. Unlike run 25's first session it draws the clock trunk
nets at each layer's own width from the start (commit 5e859e0), so its
steps are not run 25's. Table 3 gives each step from the stage's log
(``route steps:`` lines and the router's tables).

.. list-table:: Table 3. Run 26's detailed route, fourteen threads
   :header-rows: 1

   * - Step
     - Violations after it
     - Time
   * - pin access, track assignment
     - --
     - about 12 min
   * - 0 (``7 0 3 8 0 8 1.0 1 1``, every net)
     - 139,578 (run 25: 157,551)
     - 48 min (2,870 s; run 25: 59 min on twelve threads)
   * - 1 (``7 -2 3 8 8 8 0.95 1 1``, every net)
     - 47,866 (run 25: 58,378)
     - 73 min (4,354 s; run 25: 83 min on twelve threads)

After step 0 the router's table holds no Rect Only violation, where run
25's route counted 3,783 after its step 5, all on trunk nets: eolKeepOut
58,510 (41,335 on M2), Short 24,034, Recheck 23,112, Metal Spacing 17,143,
EOL 12,319 and CutSpcTbl 4,458. The router's peak read 47.8 GB on the
machine's 47 GB, and up to 21 GB went to swap during step 0.

After step 1 the table reads eolKeepOut 22,964 (13,233 on M2), Short
7,922, Metal Spacing 7,913 (5,374 on M3), EOL 5,348, CutSpcTbl 2,106,
Recheck 1,610 and Corner Spacing 3, with 2,172,343 um of wire. The route
then stopped before step 2, which by the last step over every net would
have ended after the stop time, wrote its wires and saved at 11:26
(``build/xfb/detail_route.partial.odb``, 374 MB, step 2 to go on from);
the stage ended with its error, as designed. No DRT-1231 stop occurred in
either step.

The save and the second repair's database are committed as snapshots
(``make snapshot-route``, ``make snapshot-grt``; 71 MB and 43 MB), and
``make restore-route`` into an empty build folder gave all four files
byte for byte. The route goes on from the save with ``make
restore-route`` (where the build folder lacks it) and ``make -o
build/xfb/grt_repair2.odb detail_route``, which sets the router up, passes
over the save to find its violations and goes on at step 2.

Not run in this session: the rest of the detailed route, the ECO on the
routed database, fill, GDS, views, B0's ECO and count, and the whole
sign-off of both steppings.
