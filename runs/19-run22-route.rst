.. ----------------------------------------------------------------------------
.. 19-run22-route.rst : run 22's tree on its second repair, and its detailed route
.. ----------------------------------------------------------------------------

=======================================================
Run 22: the tree on the second repair, detailed routing
=======================================================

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
here) is the better choice where a session can hold it. The setting is
left as it is for run 22, since settings_route.tcl is an input of every
stage from the tree's repair on.
