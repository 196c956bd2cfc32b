.. ----------------------------------------------------------------------------
.. 21-placement-trials.rst : global placement trials against the packer's pin clusters
.. ----------------------------------------------------------------------------

==========================================================
Global placement trials against the packer's pin clusters
==========================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 22's detailed router leaves most of its violations in two clusters of
the packer's select and merge logic, in the 10 um tiles with the most
signal pins (run record *Run 22: the tree on the second repair, detailed
routing*, section 3), and a lower density for the whole block lengthened
every net and overflowed at global route (run record *Run 23: global
placement at a density of 0.54*). Three trials in the session of
2026-12-27 evening aimed the spreading at the clusters alone or at the
cells with the most pins for their width. Each started from run 22's
scan-swapped database (RTL of commit 294f854) in a worktree of commit
4bfae89 with the trial's change to ``flow/global_place.tcl`` and
``flow/settings.tcl`` (not committed), by hand on two or three threads
beside run 22's route, and was judged by the signal pins of each 10 um
tile (``flow/pin_map.tcl``) and by setup at SS from the stage's own report.

* P1: two partial placement blockages at a maximum density of 45%
  (``create_blockage -region ... -max_density 45`` before global
  placement) over the clusters, x 100 to 160 um at y 70 to 130 um and at y
  30 to 60 um, taken from the violation map of the record named above;
  density 0.60 elsewhere.
* P2: a padding of one site on each side of every cell in global placement
  (``global_placement -pad_left 1 -pad_right 1``) at a target density of
  0.70. A site of padding is a larger share of a small cell than of a
  flop, so the cells with the most pins for their width (buffers,
  inverters, OA22 and OA222) get the most room; the placer's movable area
  grows from 28,671 to 33,895 um2 and 0.70 keeps the cells' own density
  near run 22's.
* P3: two sites of padding at 0.81 (39,008 um2 movable).

Detailed placement keeps no padding in P2 and P3, as in run 22.

1 Results
=========

.. list-table:: Table 1. Signal pins a 10 um tile, and setup at SS
   :header-rows: 1

   * - Placement
     - Stage
     - Worst tile
     - 99th percentile
     - Tiles over 1,400 / 1,600
     - Pins in the 54 cluster tiles, max / mean
     - Wire (HPWL) at global placement
     - Setup WNS / TNS
   * - run 22
     - global placement
     - 1,724
     - 1,572
     - 38 / 4
     - 1,599 / 1,240
     - 1.515e6 um
     - --
   * - P1
     - global placement
     - 1,746
     - 1,579
     - 43 / 5
     - 772 / 546
     - 1.619e6 um (+6.8%)
     - --
   * - P2
     - global placement
     - 1,660
     - 1,504
     - 25 / 2
     - 1,623 / 1,207
     - 1.527e6 um (+0.8%)
     - --
   * - P3
     - global placement
     - 1,642
     - 1,463
     - 26 / 1
     - 1,642 / 1,172
     - 1.536e6 um (+1.4%)
     - --
   * - run 22
     - detailed placement
     - 1,832
     - 1,658
     - 125 / 14
     - 1,832 / 1,412
     - --
     - -2.7 ps / -25.6 ps
   * - P2
     - detailed placement
     - 1,761
     - 1,632
     - 98 / 8
     - 1,761 / 1,388
     - --
     - -27.3 ps / -122.0 ps
   * - P3
     - detailed placement
     - 1,832
     - 1,568
     - 99 / 5
     - 1,832 / 1,351
     - --
     - -63.4 ps / -12.09 ns

The cluster tiles are the 54 tiles of the two regions of P1. The repair
before detailed placement inserted 16,530 buffers in run 22, 16,922 in P2
and 17,160 in P3; the pins of the whole block grow by a fifth from global
to detailed placement with them (547,672 to 655,418 in run 22).

2 Diagnosis and decision
========================

P1 halves the pins inside the two regions, but the logic forms its
clusters again just outside them: the worst tile and the count over 1,400
pins rise, and the wire grows by 6.8%, so the blockages move the clusters
rather than thin them. Padding (P2, P3) lowers the 99th percentile at
global placement by 4% and 7% for 1% of wire, but the repair's buffers
fill the tiles again: at detailed placement P2's worst tile is 4% under
run 22's and P3's is equal, while setup loses 25 ps (P2) and 61 ps (P3,
outside the placement bar of -47 ps). None of the three is taken into the
flow. The pins of the hot tiles come from the select and merge logic
together with the repair's buffers on the long nets into it, so a
placement change alone moves them by a few percent; a change of the
logic's structure (the crossbar, closure issue section 2) or of the
repair's buffering of those nets is what the figures point to, and neither
was tried here.

The trials' folders (``/var/cache/xfb/buildP``) are not kept as results.

3 What the cluster tiles hold
=============================

A scratch script (not committed) read run 22's second repair
(``grt_repair2.odb``, the detailed route's start) and listed the cells
whose centres lie in the 54 cluster tiles, tracing each buffer's input and
each OA22 or OA222 input back through buffers to the first cell that is no
buffer:

* 81,223 signal pins in 5,400 um2: 5,253 OA222x2 and 2,859 OA22x2 (56,300
  pins, 69%), 8,604 buffers (17,200 pins, 21%; 4,689 of them from the
  repair's long-wire buffering, 839 for load slew, 260 for hold) and 1,376
  scan flops.
* 6,837 of the 8,187 OA22 and OA222 cells take a select that comes from a
  ``u_packer.k4_rotate`` register: they are the K4 rotators (stage K4 in
  the specification's stage table), which put each record dword into its
  slot of a line, one rotator for each of the two vertices and the four
  buffers. Each rotator has 16 slots of 32 bits in three stages (shifts
  of 0, 1 or 2; 0, 3 or 6; 0 or 9), which the synthesis maps to one
  OA222 per bit for each three-way stage and one OA22 for the last, so
  the eight rotators hold about 8,200 OA222 and 4,100 OA22 cells, and
  about two thirds of them lie in these tiles.
* Of the buffers whose input traces back to a register, 1,921 serve a
  ``k4_rotate`` select (each select bit drives 512 gates), 574 the K4
  dword registers and 224 and 147 the hold and assembly picks; 5,299 sit
  on nets between the rotators' own stages.

So the clusters are the eight rotators: each vertex's four rotators share
their source dwords, and the placer gathers all four around them. Changes
that would spread them are in the RTL: a copy of the K4 dword registers
for each buffer, so that each buffer's rotator can sit beside its own line
bits, and copies of each select register for groups of slots, in place of
the repair's buffer trees. Either changes the netlist and needs a new run
from synthesis; both were then written and placed as trial R (section 4).

4 Trial R: copies of the K4 registers
=====================================

Trial R changes the packer (``doc/proposals/k4-copies.patch``, not
merged): K4 holds a copy of the record dwords for each of the four
buffers' rotators, and a copy of each rotator's eight selects for every
group of four slots, in place of one register each. The copies are kept
apart in synthesis by the ``keep`` attribute, as the packer's other copies
are. The bench's twelve runs pass on it with the figures of the RTL of
commit 294f854 (``latency_cycles`` 11, ``latency_worst_case_cycles`` 14,
``copy_wait_cycles`` 2, every rate 1.0000; ``tests/bench.sh`` in the
trial's worktree). It was built by ``make place XFB_THREADS=2`` in a
worktree of commit bae4e81 with the patch applied, from an empty build
folder, beside run 22's route (26.7 min).

.. list-table:: Table 2. Trial R against run 22
   :header-rows: 1

   * - Figure
     - Run 22
     - Trial R
   * - Cells and flops at synthesis
     - 161,430 cells, 36,319 flops (the synthesis report's top-level count)
     - 165,539 cells, 38,815 flops (+2,496: 2,304 dword and 192 select copies)
   * - Wire (HPWL) at global placement
     - 1.515e6 um
     - 1.497e6 um (-1.2%)
   * - K4 dword registers moved to their loads
     - 768, 39.0 um on average
     - 3,072, 3.5 um on average
   * - Repair before detailed placement
     - 6,601 slew misses, 16,530 buffers in 6,221 nets
     - 5,548 slew misses, 17,016 buffers in 5,246 nets
   * - Pins a tile after detailed placement: worst, 99th percentile
     - 1,832, 1,658
     - 1,807, 1,649
   * - Tiles over 1,400 / 1,600 pins
     - 125 / 14
     - 137 / 18
   * - The 54 cluster tiles, max / mean
     - 1,832 / 1,412
     - 1,666 / 1,369
   * - Setup WNS / TNS at detailed placement, SS
     - -2.7 ps / -25.6 ps
     - -18.1 ps / -197.3 ps
   * - Hold WNS at detailed placement, FF
     - -4.4 ps
     - -4.1 ps

The copies take the worst cluster tile down by 9% and the wire by 1.2%,
but the block has more tiles over 1,400 pins, since the new flops add
pins of their own, and setup at detailed placement loses 15 ps (within
the placement bar). At detailed placement R is not clearly better than
run 22; the repairs after the tree add most of the buffers on the long
nets (section 3), so R is judged further at global route, where run 22
has its figures. R's tree, tree repair and global route were started by
``make global_route XFB_THREADS=3`` beside run 22's route. After the tree
repair R stands at -52.1 ps and 6.64 ns of TNS at SS with hold at +2.7 ps
at FF (13,146 hold buffers), against run 22's -37.2 ps, 2.49 ns and -0.9 ps
(13,224); R's worst path runs from primitive assembly's descriptor
register to the packer's write pointer (``u_packer.wp_q``), outside the
rotators.

R's global route (tree, tree repair and global route in 119.8 min on three
threads beside run 22's route) ended without overflow. Table 3 compares
it with run 22's global route, before either run's repair on the global
route's parasitics; the pins a tile are read on each global route's
database, and the last row applies to each tile the mean violations of
run 22's first round for its pin count (section 3 of the record for run
22), as a rough measure of what the router meets, not a prediction.

.. list-table:: Table 3. Trial R's global route against run 22's
   :header-rows: 1

   * - Figure
     - Run 22
     - Trial R
   * - Wire
     - 2,586,698 um
     - 2,486,114 um (-3.9%)
   * - Usage of the derated capacity
     - 39.82%
     - 38.14% (M2 48.3%, M3 63.2%, M4 31.5%, M5 39.6%, M6 15.4%, M7 20.9%)
   * - Overflow
     - 0
     - 0
   * - Setup WNS / TNS at SS
     - -116.5 ps / -7.83 ns
     - -61.9 ps / -13.90 ns
   * - Hold WNS at FF
     - -0.4 ps
     - -4.3 ps
   * - Pins a tile: worst, 99th percentile
     - 1,860, 1,723
     - 1,831, 1,680
   * - Tiles over 1,400 / 1,600 pins
     - 207 / 33
     - 212 / 25
   * - The 54 cluster tiles, max / mean
     - 1,856 / 1,451
     - 1,688 / 1,405
   * - Violations that run 22's rate a tile gives
     - 43,517
     - 43,266

R takes 3.9% of the wire and half of the worst slack off run 22's global
route, and the worst cluster tile by 9%, but the block's tiles over 1,400
pins stay as many and the rough measure of violations is the same, and
its TNS at global route is 6 ns higher, on the paths from primitive
assembly's descriptor register to the packer's write pointer. Whether R
routes in less time than run 22 is known only from a detailed route. R's
build folder (``/var/cache/xfb/buildR``, worktree ``/var/cache/xfb/wtR``)
keeps its stages to the global route; a decision to merge R would need
its repairs on the global route and a route, and restates the freeze.
