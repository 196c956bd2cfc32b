.. ----------------------------------------------------------------------------
.. 12-route.rst : global route without overflow, frozen RTL, runs 16 and 17
.. ----------------------------------------------------------------------------

=========================================================
Runs 16 and 17: global route without overflow, frozen RTL
=========================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Global route of run 16
========================

Run 16 started from run 15's repaired tree (RTL of commit c94f771) with the
flow of commit 84048c9, which set the placement density back to 0.60 and
gave each layer its own global-route adjustment. Run 14 had ended with
single-track overflow in gcells over the store column, where only M6
crosses a macro, and at the mouth of the line queue, while M6 and M7 used a
quarter of their tracks. The adjustment is now 0.25 on M2 and M3, 0.20 on M4
and 0.10 on M5 to M7. The router converged after 15 of its 30 extra
iterations::

   M6             1051731        254507           24.20%             1 /  0 / 56   (run 14)
   Total          9336736       3607810           38.64%             0 /  0 /  0   (run 16)
   [INFO GRT-0018] Total wirelength: 2512620 um

With the routed parasitics and before any repair, setup was -253.9 ps (TNS
-18.5 ns) and hold -58.3 ps. The worst setup paths ended at the packer's
line registers, with one detoured net (``wire5182``, 47.7 fF) costing
320.7 ps.

The stage then stalled in ``repair_design``. After 35 minutes it had not
printed its first progress step, and a stack sample showed every inserted
repeater rerouting through the whole router::

   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(...)
   rsz::Resizer::resizeToTargetSlew(...)
   rsz::RepairDesign::makeRepeater(...)

Moving the repairs outside incremental routing, as the platform's own flow
does, changed nothing, because global-route parasitics reroute a changed
net in either case. The repairs at global route were therefore removed
(commit 135b657), and slew, setup and hold are repaired on the
routed database from its own extraction (``flow/eco.tcl``) with 4% of the
cells allowed for hold buffers. Run 16 was stopped there, because the RTL
of run 17 was ready.

2 Run 17, the frozen RTL
========================

Run 17 took the RTL of commit f91eb4d (review cases 19 and 21 fixed) from
synthesis through the tree and its repair on four threads in 46 minutes,
and then through global routing on ten threads. The first synthesis of this RTL set
the outline that the freeze fixes (Table 1).

.. list-table:: Table 1. Run 17 against run 15
   :header-rows: 1

   * - Figure
     - Run 15 (c94f771)
     - Run 17 (f91eb4d)
   * - Synthesized cells, flops
     - 158,139, 36,399
     - 165,906, 38,079
   * - Core (um)
     - 200.178 x 300.240
     - 203.580 x 305.370
   * - Placed setup WNS, TNS (ps)
     - -3.2, -3.7
     - -2.3, -17.4
   * - Setup after the tree and its repair (ps, ns)
     - -53.8, -1.5 (``u_packer.u_k1_icg``)
     - -10.0, -0.45 (``u_axi_wr.w_data_q``)
   * - Hold after the tree and its repair (ps)
     - -55.7 after 11,899 buffers
     - -49.9 after 12,604 buffers
   * - Global route overflow
     - not routed
     - 0 (2,540,015 um, 37.7% of the tracks)
   * - Setup and hold at global route (ps)
     - --
     - -66.7 (TNS -2.8 ns), -55.9

No gate enable is among the worst endpoints after the tree any more. The
setup misses left are data paths into ``u_axi_wr.w_data_q`` after the tree,
and the packer's line registers at global route. Hold misses at FF stay at
the ports' input registers (``in_data``) and at scan inputs of the ingress
slots. The input registers sit on tree branches whose last wire is long
(77 um from ``clkbuf_6_0__f_clk`` to the south-west leaves in run 15), which
at FF makes them late against the mean arrival that the port budgets count
from.

3 Tree trials for the input registers
=====================================

Two tree variants were built on run 15's placement and judged at the tree
stage by the worst input hold at FF. Neither was kept.

.. list-table:: Table 2. Tree variants (run 15's placement, before repair)
   :header-rows: 1

   * - Variant
     - Worst input hold at FF (ps)
     - Setup at the tree (ps)
   * - as built (run 15)
     - -79.5
     - -777.7
   * - buffers at most 30 um apart
     - -70.5
     - -785.0
   * - and leaf span 30 um in place of 60
     - -57.1
     - -1,671.5

The shorter leaf span also cut the clock gates into more clones, whose
enables then missed by far more, so the gain at the ports does not pay.

4 Detailed routing of run 17
============================

The first detailed route ran on ten threads and was stopped 5.5 minutes
into its first iteration, when it held 40.7 GB of the machine's 47 GB and
was still growing::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:29, memory = 22428.12 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:31, memory = 40669.33 (MB).

On six threads the router held the same 21.8 GB at 10%, so its memory
follows the routed share of the block, not the thread count. An 80 GB swap
file was added to the machine, and the route went on. Its footprint
levelled at about 63 GB (48 GB resident and 15 GB in swap) from 70% of the
first iteration on, and the pin access alone took 18.7 minutes. The first
iteration took 72 minutes, of which the part run beside a CI run was slowed
by swapping, and left 108,293 violations, most of them end-of-line keep-outs
and shorts on M2::

   [INFO DRT-0199]   Number of violations = 108293.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   9655    511   3535     69    981     58    950
   eolKeepOut           0  39039      0   6563      0   3172      0    655
   Total wire length = 2138819 um.

That route had no save before its end, so it was stopped in its second
iteration, and detailed routing now runs in rounds that each end with a
save (after the first iteration, after three more and at the end). A later
run goes on from the last save without a new pin access, provided the
global route and the stage's settings are unchanged. On the platform's
small gcd design a route saved after two iterations with 9 violations went
on from its save in a new session and ended with none. Run 17's routing was
started again that way on eight threads. Its pin access took 15 minutes and
its first iteration 42 minutes, with the same 108,293 violations, and its
save (``build/xfb/detail_route.partial.odb``, 361 MB) was written after
about an hour. Its footprint reached about 86 GB on eight threads (47 GB
resident, 39 GB in swap). The second round reused the first round's pin
access and reported pins without an access point::

   [ERROR DRT-1231] Pin u_prim_asm.g_bank\[1\].g_row\[3\].entry_q\[426\]$_DFF_P_/D does not have access point

and the stage stopped there (``Error: detail_route.tcl, 43 DRT-1231``).
Every round now finds its pin access again, the route was started again
from the save, and a save is matched to
its global route by the checksum that leads its origin file. The stamps
of the stages up to global route were renewed by hand after the settings
gained the fixed core and the rounds, which no stage up to global route
reads differently (the floorplan was rebuilt from the new settings and matched
byte for byte). No routed database, DRC count, GDS or sign-off run existed
for run 17 when this record was written.

The notes of the platform's users give 19 GB for a flat block of 59,000
cells, and run 17 places 185,888, so about 60 GB is what this router needs
here. Detailed routing of this block therefore needs a machine with about
64 GB of memory and swap, which the README states.
