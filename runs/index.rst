.. ----------------------------------------------------------------------------
.. index.rst : table of flow and bench runs
.. ----------------------------------------------------------------------------

==================
Forsythia-XFB runs
==================

Table 1 lists the runs that decided something. Slack is at SS for setup and
FF for hold, with 5% OCV and the specification's uncertainty, and with ideal
clocks up to detailed placement and the built tree after it. Overflow is the
global placement estimate, or the global router's where a run reached it.
Run 17 is the first routed run; its DRC count is sign-off's, on the windows
that its deck ran.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - working tree of 17:52, between 1509156 and 835afe0
     - detailed placement
     - -430.9
     - -791.1
     - -9.0
     - 1.0% of tiles
     - not routed
     - 28,604
     - ``01-first-placement.rst``
   * - 2
     - 75e6aa1
     - detailed placement
     - -479.9
     - -605.5
     - -9.2
     - not read
     - not routed
     - 35,404 with macros
     - ``02-placement-75e6aa1.rst``
   * - 3
     - run 1's stitched database, scan enable released for repair
     - detailed placement
     - -431.5
     - -787.1
     - -9.0
     - not read
     - not routed
     - 35,001 with macros
     - ``03-scan-enable-repair.rst``
   * - 4
     - 0dbe926
     - detailed placement
     - -659.9
     - -855.9
     - -9.4
     - not read
     - not routed
     - 35,491 with macros
     - ``05-placement-0dbe926.rst``
   * - 5 to 7
     - run 1's placed database, flow of 1a99843 for run 7
     - clock tree
     - --
     - --
     - -39.1 before repair (run 7)
     - --
     - not routed
     - 2,318 tree cells added (run 7)
     - ``06-clock-tree.rst``
   * - 8
     - 8045b7a
     - detailed placement
     - -86.4
     - -28.6
     - -9.1
     - not read
     - not routed
     - 28,123 with macros
     - ``07-placement-8045b7a.rst``
   * - 9
     - 8045b7a, flow of 1a99843
     - tree and its repair; global route stopped
     - -111.1
     - -22.4
     - +7.1 after 13,257 hold buffers
     - see record
     - not routed
     - 35,981 with macros
     - ``09-tree-route.rst``
   * - 10
     - a5f1a39
     - detailed placement
     - -2.2
     - -0.003
     - -9.5
     - not read
     - not routed
     - 28,765 with macros
     - ``08-placement-a5f1a39.rst``
   * - 11
     - a5f1a39, flow of 41126b9
     - tree and its repair; global route not finished
     - -102.2
     - -9.8
     - -21.1 after 11,592 hold buffers
     - overflow after the first pass
     - not routed
     - 30,298 cells without macros
     - ``09-tree-route.rst``
   * - 12
     - a5f1a39, flow of cb1d3d4
     - tree and its repair; global route stopped in its extra iterations
     - -93.4
     - -7.8
     - -21.1 after 11,600 hold buffers
     - 9,478 on the placed block at 0.25, two extra iterations
     - not routed
     - 28,765 with macros at placement
     - ``10-macro-gaps.rst``
   * - 13
     - a5f1a39, flow of 25c4efa (gaps between macros)
     - tree, its repair and global route (72 overflow left)
     - -146.7
     - -21.5
     - -18.5
     - 72 after 30 extra iterations (4,342 on the placed block)
     - not routed
     - 28,765 with macros at placement
     - ``10-macro-gaps.rst``
   * - 14
     - a5f1a39, flow of 5b1b756 (density 0.70)
     - tree, its repair and global route (102 overflow left)
     - -202.7
     - -16.5
     - -32.1 after 11,868 hold buffers
     - 102 after 30 extra iterations (2,493 on the placed block)
     - not routed
     - 28,765 with macros at placement
     - ``11-gate-enables.rst``
   * - 15
     - c94f771, flow of 25c4efa
     - tree and its repair
     - -53.8
     - -1.5
     - -55.7 after 11,899 hold buffers
     - not read
     - not routed
     - 158,614 cells at placement
     - ``11-gate-enables.rst``
   * - 16
     - c94f771, flow of 84048c9 from run 15's tree
     - global route; stopped in its repair
     - -253.9 at global route, before repair
     - -18.5
     - -58.3
     - 0 after 15 extra iterations
     - not routed
     - as run 15
     - ``12-route.rst``
   * - 17
     - f91eb4d (frozen), flow of c929f12 to global route, 40fd46f to detailed route
     - detailed routing, fill, GDS and a whole sign-off run, without the ECO
     - -157.8 routed (-66.7 at global route)
     - -41.2
     - -56.2
     - 0 after 9 extra iterations
     - router 0 after 33 iterations; sign-off 137 markers in 2 rules (131 of 651 windows)
     - 185,888 cells at placement
     - ``12-route.rst``, ``13-routed.rst``, ``14-tree-grid.rst``
   * - 18
     - f91eb4d (frozen), flow of 96885e6 (new grid and tree)
     - global route
     - -117.3 at global route
     - -5.1
     - -46.2
     - 0 after 14 extra iterations
     - not routed
     - cell area as reported at global route: 38,707 um2
     - ``14-tree-grid.rst``
   * - 18a
     - run 18's netlist, timing-driven global placement
     - global placement (stopped)
     - --
     - --
     - --
     - --
     - not routed
     - 6,373 buffers kept at the first timing iteration
     - ``15-latency-grt-repair.rst``
   * - 18b
     - run 18's netlist, routability from the global router, 0.219 fF/um, 30 ps margin after the tree
     - tree repair (stopped)
     - -157.0 after the tree's repair
     - -29.9
     - +7.0
     - not reached
     - not routed
     - --
     - ``15-latency-grt-repair.rst``
   * - 18c
     - run 18's netlist, packer registers fenced
     - global placement (stopped)
     - -2,112.9 at global placement
     - -6,779
     - -13.3
     - --
     - not routed
     - --
     - ``15-latency-grt-repair.rst``
   * - 18d
     - run 18b's tree with clock trunk rules
     - global route (failed, GRT-0116)
     - --
     - --
     - --
     - congestion after 30 extra iterations
     - not routed
     - --
     - ``15-latency-grt-repair.rst``
   * - 19
     - 294f854 (latency change), flow of 7a36153
     - second repair on the global route; detailed route started
     - -234.4 at global route, -116.7 after the first repair, -22.8 after the second
     - -47.0, -1.6, -0.09
     - -4.8, +2.3, +5.0
     - 0
     - routing
     - --
     - ``15-latency-grt-repair.rst``
   * - 19a
     - run 19's placement with the K4 dword registers moved to their loads
     - global route
     - -204.3 at global route
     - -7.1
     - -5.5
     - 0
     - not routed
     - --
     - ``15-latency-grt-repair.rst``
   * - 20
     - 294f854, flow of 7a36153 (run 19 again on the replacement machine)
     - first repair on the global route
     - -234.4 at global route (as run 19)
     - -47.0
     - -4.8
     - 0
     - not routed
     - --
     - ``16-rerun-k4-move.rst``
   * - 21
     - 294f854, flow of 114b429 (K4 dword registers moved to their loads), route settings of 403bf8f
     - second repair on the global route; detailed route started
     - -37.2 after the tree repair, -116.5 at global route, -142.8 after the second repair
     - -2.5, -7.8, -0.28
     - -0.9, -0.4, +3.2
     - 0
     - not routed
     - --
     - ``16-rerun-k4-move.rst``, ``17-run21-repairs.rst``
   * - 22
     - 294f854, flow of 864ff31 (run 21 again on a third machine, from a clean build)
     - second repair on the global route; detailed route stopped at 16,908 violations after iteration 4 of its second round; from the first round's save in steps (d2fc803, by hand): 13,538 after step 6 and lost with its session; again from that save without step 2: 5,426 after step 15, saved before step 16 (43% in five tiles of the first cluster)
     - as run 21 at every stage: -37.2, -116.5, -142.8
     - -2.5, -7.8, -0.28
     - -0.9, -0.4, +3.2
     - 0
     - not routed
     - --
     - ``18-run22-third-machine.rst``, ``19-run22-route.rst``
   * - 23
     - 294f854, flow of 410dab6 (global placement at a density of 0.54, from 3c13749; the route in one call)
     - global route failed with overflow; stopped
     - -26.6 after detailed placement (as trial B), -50.5 after the tree repair
     - -0.14, -8.1
     - -5.5, +6.8
     - 29 (M6 26)
     - not routed
     - --
     - ``20-run23-density.rst``
   * - P1 to P3
     - 294f854, worktree of 4bfae89 with the trial's change (not committed)
     - detailed placement (P1 global placement): partial blockages over the packer's clusters (P1), one or two sites of padding in global placement (P2, P3); none taken
     - P2 -27.3, P3 -63.4 after detailed placement (run 22: -2.7)
     - P2 -0.12, P3 -12.09
     - P2 -1.6, P3 -2.4
     - --
     - not routed
     - --
     - ``21-placement-trials.rst``
   * - R
     - 294f854 with ``doc/proposals/k4-copies.patch`` (not merged), flow of bae4e81
     - global route (before its repairs): 2,486,114 um (run 22: 2,586,698)
     - -18.1 after detailed placement, -52.1 after the tree repair, -61.9 at global route (run 22: -2.7, -37.2, -116.5)
     - -0.20, -6.64, -13.90
     - -4.1, +2.7, -4.3
     - 0
     - not routed
     - --
     - ``21-placement-trials.rst``
   * - bench 1
     - 0c3079a
     - RTL bench, ten runs
     - --
     - --
     - --
     - --
     - --
     - --
     - ``04-bench-latency.rst``
   * - 25
     - 7a713a2, flow of c7d1104
     - second repair on the global route
     - -46.9
     - -0.1
     - +3.4, both modes
     - none
     - detailed route in steps: 7,066 violations before step 12 (save of 2026-12-29 20:58), lost with its machine before the next session
     - --
     - ``22-run25.rst``
   * - 26
     - 7a713a2, flow of c7d1104 (detailed route's stage of d0e32cc)
     - second repair on the global route, equal to run 25 at every stage; snapshot committed
     - -46.9
     - -0.1
     - +3.4, both modes
     - none
     - detailed route in steps: 47,866 violations after step 1 (save of 2027-01-01 11:26, committed as a snapshot)
     - --
     - ``23-run26.rst``
