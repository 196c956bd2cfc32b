.. ----------------------------------------------------------------------------
.. 15-latency-grt-repair.rst : latency change, repair on the global route, run 19
.. ----------------------------------------------------------------------------

=====================================================
Latency change, repair on the global route and run 19
=====================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Latency
=========

The four-line case of review case 20 reached the line queue 14 cycles
after E(s) against the requirement's 12. Two changes were reviewed before
any RTL was written, each by a reviewer who had only the requirements, the
specification and the proposed change.

A front stage in the line queue that takes four finished lines at one edge
was rejected (review case 22): the lines sit in the same registers for the
same cycles, and every port event stays where it was. The second change
removes the bank write register and the store's read registers, so every
line moves two edges earlier (review cases 20, 24 to 27). Its review found
a worse case than the four-line one (case 23): two records that retire in
one cycle finish five lines, and the last reaches the queue at 13.

Table 1 gives the bench figures, from ``bash tests/bench.sh`` and
``tests/latency_five.sh`` at commit 294f854 and on the RTL before it.

.. list-table:: Table 1. Latency figures (edges from E(s) to ``axi_wvalid``)
   :header-rows: 1

   * - Case
     - Before
     - After
     - Bound
   * - line meeting an empty queue (``latency_cycles``)
     - 13
     - 11
     - 14
   * - last of four lines at one edge (``latency_worst_case_cycles``)
     - 16 (fails)
     - 14
     - 14
   * - last of five lines from one cycle (``latency_five_line_cycles``)
     - 17 (fails)
     - 15 (fails, listed miss)
     - 14

The descriptor check moved from the macro outputs to ingress, since the
path from the store macros into primitive assembly's queue was the worst of
the synthesized netlist at 726 ps with no wires; it is 365 ps after the
move. Synthesis gives 162,059 cells and 36,319 flops (run 19), against
165,906 and 38,079 at the freeze, and 46.87% utilization in the frozen
outline. The functional sign-off (``signoff run --only
lock,design,bench,mutants,coverage``, ``build/signoff/fn19``) passes on the
new RTL. ``make model`` passes but for two older broken variants that no
longer fail in their configuration (specification section 14).

2 Placement trials on run 18's netlist
======================================

Three placement ideas were tried from run 18's scan-swapped database, each
on four threads, and stopped once the result was clear.

Timing-driven global placement kept 6,373 buffers at its first timing
iteration and then rebuffered 150,938 pins at about 2,000 a minute::

   [INFO GPL-0100] Timing-driven iteration 1/1, virtual: false.
   [INFO RSZ-0038] Inserted 6373 buffers in 2555 nets.
       15000 |     -0.2% |    1473 |      419 |    135938

One iteration would have taken over an hour, so it stays off.

A fence for the packer's registers (an inclusive region in the south of the
packer band) kept its members inside but placed their drivers outside,
since the placer treats a region as a fence for the cells it does not
list; it was stopped after global placement. Routability from the global
router with a wire estimate of 0.219 fF/um and a 30 ps setup margin after
the tree left setup at -157.0 ps after the tree's repair, whose 100
iterations ran out. It was stopped before global route to free its cores.

The picture ``runs/xfb18_packer.png`` shows why the packer's paths are long
in run 18: the line registers (blue) and their merge drivers (red) lie in
the south, the K2 entries (green) run the whole height, and their address
fields and the holding lines' addresses sit in the north beside the
register ring and the queue's descriptors. The worst global-route path,
``k2_read_ptr`` to ``k4_asm_pick[165]``, turns in the north near
(160, 260) um and runs 180 um south to its register.

3 Repair on the global route's parasitics
=========================================

Runs 16 and 18 repaired nothing on the global route's parasitics: with the
router live in the same session, every change was routed again, and no
progress step ended in 23 minutes. Read from the saved database in a
session of its own, unchanged nets keep the route's parasitics and changed
nets are estimated from placement. On run 18, on two threads:

.. list-table:: Table 2. Repair on run 18's global route
   :header-rows: 1

   * - Step
     - Time
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - global route
     -
     - -117.3
     - -5.1
     - -46.2
   * - repair_design (881 buffers)
     - 2.8 min
     - -78.3
     - -4.8
     -
   * - repair_timing -setup, 10 ps margin (256 resized, 23 buffers)
     - 7 min
     - +10.0
     - 0
     - -46.2
   * - repair_timing -hold, 10 ps margin (2,864 buffers)
     - 7 min
     - +10.0
     - 0
     - +10.0

The flow takes this as stage ``grt_repair``, with the layer values fitted
to run 17's extraction and a 30 ps setup margin, and routes every net
again after it. How much of the gain survives the new global route and the
detailed route is measured on run 19.

4 Clock tree on the global route
================================

The own clock check on run 18's global route (``XFB_CHECK_SPEF=
global_route``) read the tree later than the placement estimate:

.. list-table:: Table 3. Run 18's tree at SS
   :header-rows: 1

   * - Parasitics
     - Insertion (ps)
     - Skew (ps)
     - Tree slew (ps)
   * - placement estimate on M5
     - 335.1
     - 42.3
     - 64.3
   * - global route
     - 384.5
     - 83.5
     - 162.5

The slew is on one trunk net of 68 um (``clknet_5_14_0_clk``), which the
router took through M4 to M7 in short steps. Every clock net that drives
only buffers and gates now gets twice the width and spacing (842 nets in
run 18's tree). At the register clock pins the TT slew reads 32.5 ps with
the placement estimate, against the sign-off's 60 ps.

Run 19's tree, with those rules, on the global route after both repairs
(``clock_check.tcl`` with ``XFB_CHECK_SPEF=global_route``, functional mode):

.. list-table:: Table 3a. Run 19's tree on its global route
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Worst tree slew (ps)
   * - SS
     - 320.7
     - 50.3
     - 63.0
   * - TT
     - 252.2
     - 41.0
     - 56.4
   * - FF
     - 216.2
     - 37.1
     - 55.0

The own check passes at all three corners. The worst slew is at a register
clock pin (``g_k2_entry[0].second[94]``), so the TT figure of 56.4 ps is also
the sign-off's measure, 3.6 ps under its 60 ps before detailed routing.

5 Supply grid
=============

An own IR estimate that reads the sign-off's instance power table of run 17
and the kit's sheet resistances gives exactly the sign-off's 17.86% and
17.29% on run 17. On run 17's cells it reads the committed grid at 2.88% on
VDD and 3.28% on VSS. The VSS drop collects at the east line-queue macros,
where the VSS bump column lies 3.2 um farther than VDD's and the core M5
straps stopped 3.8 um short of the rail ends.

.. list-table:: Table 4. Grid variants on run 17's cells
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - Tracks taken (M5, M7)
   * - committed grid
     - 20.2 mV, 2.88%
     - 23.0 mV, 3.28%
     - 7.2%, 0
   * - macro M5 pitch 1.08 um, core M5 offset 4.332 um
     - 17.7 mV, 2.53%
     - 20.1 mV, 2.87%
     - 8.8%, 0
   * - and M7 straps 0.544 um at 10.8 um (taken)
     - 16.5 mV, 2.35%
     - 17.6 mV, 2.52%
     - 8.8%, 10.6%
   * - M7 at 5.4 um instead
     - 16.1 mV, 2.30%
     - 17.4 mV, 2.49%
     - 8.8%, 19.6%

The kit deck's upper-metal rules count no marker on any variant. The
earlier grid-only runs of that deck had streamed no LEF, so their vias were
missing; the runs above stream it.

6 Run 19
========

Run 19 is the RTL of commit 294f854 with the flow of commit e600452 to the
first repair on the global route, and of commit 7a36153 for the second. All
stages ran on eight threads. Table 5 gives its figures at SS (setup) and FF
(hold); from the global route on they use the route's parasitics with the
layer values fitted to run 17.

.. list-table:: Table 5. Run 19
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Notes
   * - detailed placement, ideal clocks
     - -2.7
     - -0.03
     - -4.4
     -
   * - tree repair
     - -38.7
     - -6.0
     - -1.2
     - 12,078 hold buffers
   * - global route
     - -234.4
     - -47.0
     - -4.8
     - no overflow, 2,575,018 um; 840 trunk nets at twice width and spacing
   * - first repair, before its new route
     - +0.0
     -
     - +10.0
     - 4,468 slew buffers, 2,289 resized, 107 buffers, 836 hold buffers
   * - first repair, after its new route
     - -116.7
     - -1.6
     - +2.3
     -
   * - second repair, after its new route
     - -22.8
     - -0.09
     - +5.0
     - 215 hold buffers; seven endpoints below zero

The worst path after the global route runs from ``k4_dwords_inverted`` through
eight repeaters to the line registers: those registers follow their sources,
the K2 entries, which run the whole height of the packer, while their loads,
the dword rotation, lie in two blocks in the south. After the first repair
the worst path was a BUFx3 that drove 44 fF at 239 ps of slew, sized for the
placement estimate of a net that the new route made longer. The second pass
saw it with its own route.

Table 6 gives the time of each stage on eight threads, from the logs. The
stages up to the second repair took 2 h 54 min. With the route (3 h 36 min
in run 17), the ECO, fill and views, and the whole sign-off run (2 h 48 min
in run 17), one ``make signoff`` is about ten hours, over the six hours
aimed at. The repairs on the global route take 95 minutes of it, most of
that in the setup repair of the first pass.

.. list-table:: Table 6. Stage times of run 19
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 10
   * - floorplan to scan swap
     - 1
   * - global placement
     - 4.3
   * - stitching, repair, detailed placement
     - 6.2
   * - clock tree
     - 3.1
   * - repair after the tree (12,078 hold buffers)
     - 30.7
   * - global route
     - 23.1
   * - first repair on the global route and its new route
     - 63.4
   * - second repair and its new route
     - 31.9

Detailed routing started from the second pass with seven endpoints below
zero (-22.8 ps, 89 ps in all), which is more than the few picoseconds
aimed at. The residue is left to the ECO on the routed database, because
another pass costs about 35 minutes and the route 3 to 4 hours.

7 Moving the K4 dword registers to their loads
==============================================

Run 19a takes run 19's global placement, moves each of the 768
``k4_dwords_inverted`` registers to the centre of its loads (48 um on
average) and runs the rest of the flow to global route on six threads.

.. list-table:: Table 7. Run 19 and run 19a
   :header-rows: 1

   * - Stage
     - Run 19 WNS / TNS
     - Run 19a WNS / TNS
   * - tree repair
     - -38.7 ps / -6.0 ns
     - -29.6 ps / -1.1 ns
   * - global route
     - -234.4 ps / -47.0 ns
     - -204.3 ps / -7.1 ns

The packer's paths improve, and the worst path of run 19a is another kind:
``pushed[3]`` through a BUFx3 at 239 ps of slew into the line queue's write
data, which the repair on the global route mends. The move is not yet part
of the flow.
