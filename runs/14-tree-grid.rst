.. ----------------------------------------------------------------------------
.. 14-tree-grid.rst : whole sign-off of run 17, ECO, tree and grid for run 18
.. ----------------------------------------------------------------------------

================================================
Run 17 sign-off, its ECO, and run 18's tree and grid
================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Whole sign-off run on run 17
==============================

The whole sign-off run (``signoff run signoff/xfb.toml -j 6 --out
build/signoff/run17b``, signoff 1.6d) read run 17's routed database and GDS
without the ECO, at commit 4f83167's configuration. It ended after
10,091 s::

   SIGNOFF FAIL xfb (not signed off): 21 passed; failed: routing, goals;
   open: ir, drc, slack, clocks, electrical, record

Routing and goals failed only on their stale pending rows, which are
removed. Table 1 gives every check that did not pass.

.. list-table:: Table 1. Checks of run 17 that did not pass (run17b)
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -157.8 ps at SS (1,114 endpoints, 41.2 ns); hold -56.2 ps at FF
       at ``ing_data`` to ``in_data`` (1,385 endpoints), -29.5 ps at SS on
       scan paths
   * - electrical
     - 1,832 pins over 150 ps at SS, worst 406.6 ps at ``_211332_/C1``
   * - clocks
     - clock pin slew at TT 105.2 ps against 60 ps, 494 of 38,079 pins
   * - ir
     - static drop 19.26% on VDD (135 mV) and 21.4% on VSS at 283 mW, worst
       at ``u_line_queue.g_macro[6]``
   * - drc
     - 117 M6.W.2 and 20 V7.M7.EN.1 at the supply's M5 to M8 via stacks, on
       131 of 651 windows
   * - record
     - ``runs/signoff.csv`` has no row; it is written by a run with
       ``--record``

The record was then written by a run of the checks that give the main
figures (``signoff run ... --only bench,size,design,placement,power,
parasitics,routing,slack,sdc,constrained,exceptions,record --record``,
``build/signoff/rec17``, 8,762 s), which wrote 20 figures to
``runs/signoff.csv``; its record check failed only on the stale pending
row, which is removed.

The sign-off's clock check judges the slew at the registers' clock pins at
TT against 60 ps, a sharper bar than the own check's 80 ps for every tree
pin. Levels and faults have nothing to judge (the block is flat and lists
no fault).

2 ECO on run 17
===============

The ECO's second session (``eco``) started from the first session's
database (3,292 slew buffers and their global routes). The first start,
on eight threads, crashed with a bus error in the hold repair
(``sta::LibertyCell::timingArcSets`` under ``RepairHold::makeHoldDelay``)
while the disk had 9.9 GB free. On seven threads it passed the same step:

   * setup by sizing and pin swaps, -141.2 to -66.1 ps (TNS -42.6 to
     -9.1 ns), 1,055 cells resized, 1,037 of them threshold swaps;
   * hold at FF with the 10 ps margin, -53.3 to +10.0 ps, 6,406 buffers
     (+1.2% area), in the tool's estimate.

Cells swapped to a master of the same footprint now keep their place and
their wires (``flow/route_access.tcl``), which took the nets to be routed
again from 7,087 to 5,955. The router then stopped after its first
iteration on a scan-enable pin without an access point (DRT-1231 at
``u_packer.g_k2_entry[1].addr[454]/SE``). The retry removed that net's
wires and started again, and its first iteration ended with 332,482
violations after about 45 minutes, three times the 108,293 of run 17's
whole route. The route of the ECO would have taken as long as a new route
of the block with the new tree and grid, so it was stopped. No repaired
routed database of run 17 exists.

3 Grid
======

Two faults of the grid were found on run 17.

The via stacks from the M5 straps to the M8 straps had a row of cuts across
the whole 1.6 um M8 strap, so each stack left an M6 pad 1.536 um tall
against the 640 nm allowed across M6 (M6.W.2). The stacks now have at most
seven rows (M6 pad 522 nm). On run 17's taps with the grid alone, the kit's
rules for M4 to M9 and their vias found 486 M6.W.2 markers before and none
after. V7.M7.EN.1 did not appear on the grid alone in either case; it is
left to the first routed run to show.

The static drop was 19.26%, and 54.5 mV on average, against 3%. The
specification expected the logic to add about the macros' 55 mW, but the
sign-off's power analysis gives 283 mW. The rails ran 10.8 um between M5
straps, and the M8 and M9 mesh was 7% copper fed at single points. The
supply feed generator also skipped every third bump column, since strap
centres summed from decimal pitches fell a hair short of the bump pitch
(28 points a rail instead of 35); it now compares with a tolerance. With
the feed written again by the fixed generator, the sign-off's drop on run
17 is 17.86% on VDD and 17.29% on VSS (``signoff run --only ir``,
``build/signoff/ir17``), so the feed was not the main cause. The
grid of run 18 has 2 um M8 and M9 straps at 6.0 and 7.2 um pitch (no
signals use those layers), M5 straps at 5.4 um, and macro straps stacked to
M8. An own estimate with OpenROAD's power-grid analysis on run 17's routed
cells, with the grid replaced, the 35-point feed and an activity that gives
284 mW, is shown in Table 2. On the old grid the same estimate read 111 mV
against the sign-off's 135 mV, so it reads about 20% low at the worst
point, and VSS may still be over 3% in the sign-off.

.. list-table:: Table 2. Static drop, own estimate (OpenROAD PSM)
   :header-rows: 1

   * - Grid
     - VDD worst / average (mV)
     - VSS worst / average (mV)
     - Strap share of M5 / M6 / M8 / M9 tracks
   * - run 17, 28 points
     - 111 / 56.5
     - 122 / 46.3
     - 4.8 / 6.6 / 15.5 / 16.9%
   * - run 18, 35 points
     - 16.1 / 7.2
     - 20.1 / 6.8
     - 7.2 / 5.7 / 66.6 / 56.0%

The estimate takes M8 and M9 at M7's sheet resistance, since the platform's
resistance table stops at M7.

4 Clock tree
============

Run 17's tree reached the sink-cluster buffers through 64 last-level nets,
20 of them spanning over 60 um; the worst (``clknet_6_10__leaf_clk``,
87 um, 12 loads) had 156 ps of slew at its far load and set the late end at
the south-west ingress registers. The tree of run 18 groups each clock
gate's registers within 40 um instead of 60, puts four leaf drivers on a
cluster buffer, moves each last-level buffer to the middle of its loads and
splits a last-level net of more than 12 loads among copies of its buffer,
gives the ten leaf drivers that hung straight on a last-level net a cluster
buffer of their own, merges series repeater pairs, and sizes trunk and roots
as BUFx12f. Table 3 compares the two on run 17's placement with estimated
wires (own clock check, SS, func).

.. list-table:: Table 3. Tree at SS with estimated wires, run 17's placement
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Worst tree slew (ps)
     - After the tree's repair: setup / hold (ps)
   * - run 17
     - 388.1
     - 100.6
     - 154.0
     - -10.0 / -49.9
   * - run 18
     - 337.6
     - 46.9
     - 53.3
     - -25.9 / +6.0

All six corner and mode cases pass with estimated wires. Run 17's routing
added 11 ps of insertion to its estimate, which would put run 18 at about
349 ps, at the limit. The gate clones grow from 1,371 to 2,240, and the
repair after the tree adds 14,687 hold buffers against 12,604.

5 Run 18 to global route
========================

Run 18 (commit 96885e6, frozen RTL of f91eb4d) has the new grid and tree
and was taken to global route on eight threads. Table 4 sets it beside
run 17 at the same stages.

.. list-table:: Table 4. Runs 17 and 18 before detailed routing
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup WNS / TNS after detailed placement, ideal clocks
     - -2.3 ps / -17.4 ps
     - -4.9 ps / -31.6 ps
   * - Setup WNS after the tree's repair, estimated wires
     - -10.0 ps
     - -25.7 ps
   * - Hold WNS at FF after the tree's repair
     - -49.9 ps
     - +6.5 ps (13,275 hold buffers)
   * - Own clock check after the tree's repair, SS, estimated wires
     - --
     - insertion 335.1 ps, skew 42.3 ps, tree slew 64.3 ps; all six
       corner and mode cases pass (TT 271.2 ps, 36.5 ps, 61.5 ps; FF
       238.5 ps, 34.0 ps, 61.7 ps)
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 2,540,015 um
     - 2,621,853 um
   * - Setup WNS / TNS at global route
     - -66.7 ps / -2.8 ns
     - -117.3 ps / -5.1 ns
   * - Hold WNS at FF at global route
     - -55.9 ps
     - -46.2 ps

The sign-off judges the clock pins of the registers at TT against 60 ps,
and the own check's worst tree pin at TT is already at 61.5 ps with
estimated wires, so that bar is not yet safe.

The worst setup path at global route runs from ``u_packer.k2_read_ptr[3]``
through the K4 pick logic to ``u_packer.k4_asm_pick[165]``, with a
121 ps stage on a long wire and 37 ps of adverse skew (launch 317.8 ps,
capture 280.7 ps). About 900 pins are over the 150 ps slew limit with
global-route parasitics. Run 17 lost a further 91 ps of setup between
global route and the routed extraction, and the ECO's route cost as much
as a new route, so run 18 is not routed in detail yet: the repair has to
move ahead of the detailed route, with wire estimates that match what the
router builds, before the 3.6 hours of routing are spent.

6 Wire estimates against the route
==================================

Run 17's netlist was timed three ways on the same placement to see why the
repair before routing left so much. The placement estimate with the
platform's wire values (32.3 ohm/um, 0.173 fF/um) gives setup -18.7 ps and
TNS -1.2 ns with 9 pins over the slew limit, against -157.8 ps, -41.2 ns
and 1,838 pins from the extraction. Most nets are routed at their Steiner
length, at 0.18 to 0.20 fF per routed um. The slew misses sit on 515 nets,
417 of them driven by OA22x2 and OA222x2 cells in the packer, which run
1.71 times their Steiner length, half of it on M6 and M7, with 2.12 times
the estimated capacitance.

.. list-table:: Table 5. Run 17 timed with estimated and extracted wires
   :header-rows: 1

   * - Parasitics
     - WNS (ps)
     - TNS (ns)
     - Pins over 150 ps
   * - extraction
     - -157.8
     - -41.2
     - 1,838
   * - placement estimate, 0.173 fF/um
     - -18.7
     - -1.2
     - 9
   * - placement estimate, 0.219 fF/um
     - -87.7
     - -34.3
     - 10
   * - global route, platform layer values
     - -66.7
     - -2.8
     - 566
   * - global route, layer values fitted to the extraction
     - -93.2
     - -8.0
     - 1,012

A capacitance of 0.219 fF/um (the routed capacitance per Steiner um of the
20 to 50 um nets) brings the estimate's TNS near the routed figure, but no
single wire value shows the detoured nets without making the rest far too
pessimistic. The global route does see the detours (routed capacitance 1.14
times its estimate on those nets with fitted layer values). Neither setting
has been run through the repair and a route, so they stay out of the flow
until a run shows their effect.

A repair on global-route parasitics was tried once more on run 18's global
route, outside the flow: the route was rebuilt in the same session (pin
access 12 min, route 9 min, the same -117.3 ps), and ``repair_design`` then
had not finished its first progress step after 23 minutes, as on run 16,
so it was stopped. A repair that sees the detoured nets has to come another
way, for instance from a global route made once, with buffering decided on
its parasitics and the nets routed again afterwards as a whole.

