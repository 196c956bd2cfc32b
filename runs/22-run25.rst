.. ----------------------------------------------------------------------------
.. 22-run25.rst : run 25, pointer wrap mend and hold of both modes
.. ----------------------------------------------------------------------------

==================================================
Run 25: pointer wrap mend and hold of both modes
==================================================

Run 25 is the first layout of the RTL of commit 7a713a2, whose packer judges
the size check of each list vertex against the wrapped pointer of the vertex
before it, with the flow of commit c7d1104, which repairs hold with scan
enable and scan mode released and the reset pins' hold paths timed, and
reports setup and hold of both modes. It ran from a clean build folder on
twelve threads a stage (`make grt_repair2 XFB_THREADS=12`) on a new machine
(15 cores, 47 GB) in the session of 2026-12-28.

Table 1 gives each stage from its own timing report (setup at SS, hold at
FF and SS). The shift mode reads the shift constraints with scan enable
released, so that the registers behind the clock gates are timed.

.. list-table:: Table 1. Run 25 by stage
   :header-rows: 1

   * - Stage
     - Setup, func (WNS, TNS)
     - Hold FF / SS, func
     - Hold FF / SS, shift
     - Other
   * - synthesis
     - --
     - --
     - --
     - 162,286 cells, 36,319 flops (4.7 min)
   * - detailed placement
     - -4.6 ps, -16.0 ps
     - -6.1 / +11.2 ps
     - -6.1 / +11.2 ps
     - ideal clocks
   * - repair after the tree
     - -31.4 ps, -1.92 ns
     - +0.6 / +26.2 ps
     - +0.6 / +26.2 ps
     - 4,580 slew buffers, 12,840 hold buffers (run 22: 13,224)
   * - global route
     - -185.3 ps, -6.00 ns
     - +0.7 / +19.4 ps
     - +0.7 / +19.4 ps
     - 2,564,355 um, no overflow
   * - first repair on the global route
     - -57.0 ps, -1.56 ns
     - -5.4 / +20.2 ps
     - -5.4 / +20.2 ps
     - 644 hold buffers, 2,580,334 um
   * - second repair on the global route
     - -46.9 ps, -98.8 ps
     - +3.4 / +24.0 ps
     - +3.4 / +24.0 ps
     - 240 hold buffers, 2,587,114 um

Run 22 ended its second repair at -142.8 ps and 0.28 ns of TNS with hold
+3.2 ps in the functional mode alone, on eight threads. The stages took
3 h 38 min from synthesis to the second repair (09:34 to 13:54).

Not run to the end: the detailed route (below). Not run: the ECO on the
routed database, fill, GDS, views, B0's ECO and count, and the whole
sign-off of both steppings. The shift mode's hold figures are the flow's,
not the sign-off's.

The tree on the global route
============================

The own clock check (``make clock-check-grt``, one case at a time with
``XFB_CLOCK_CASES`` set and the database marked old with ``make -o``, two
threads, beside the detailed route's second session) read run 25's second
repair on the global route's parasitics from 03:14 to 03:27 on 2026-12-29.
Each of the six cases (two modes, three corners) ends ``CLOCK CHECK
PASS``; the modes read the same tree. Table 3 gives its figures from
``build/xfb/reports/clock_grt``.

.. list-table:: Table 3. Run 25's tree on the global route, own clock check
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - Worst tree slew
     - ring_clk insertion, skew
   * - SS
     - 319.0 ps (limit 350)
     - 45.4 ps (limit 80)
     - 56.7 ps at a register clock pin (limit 80)
     - 77.3 ps, 3.6 ps
   * - TT
     - 249.7 ps
     - 37.0 ps
     - 49.8 ps at a leaf buffer's input
     - 60.0 ps, 3.2 ps
   * - FF
     - 213.9 ps
     - 33.6 ps
     - 48.4 ps at a leaf buffer's input
     - 50.8 ps, 3.2 ps

At TT no pin of the tree reads over 49.8 ps, under the sign-off's 60 ps at
register clock pins. Run 22's second repair read 316.1 ps, 45.2 ps and
63.8 ps at SS and 57.1 ps at TT (run record *Run 22: the tree on the
second repair, detailed routing*, section 1), so run 25's tree is of the
same insertion and skew with 7 ps less slew at both corners. These are the global route's estimates; the routed tree has not
been read.

Detailed route, first session
=============================

The detailed route of run 25 started at 15:53 in the session of
2026-12-28 evening, from the second repair's database, with
``make detail_route XFB_THREADS=12 XFB_ROUTE_STOP="2026-12-28 23:15"``
(flow of commit c7d1104, jemalloc), in steps of the schedule
``xfb(drt_steps)``. Table 2 gives each step from the stage's log
(``route steps:`` lines).

.. list-table:: Table 2. Run 25's detailed route, first session, twelve threads
   :header-rows: 1

   * - Step
     - Violations after it
     - Time
   * - pin access
     - --
     - 7.8 min
   * - 0 (``7 0 3 8 0 8 1.0 1 1``, every net)
     - 157,551
     - 59 min
   * - 1 (``7 -2 3 8 8 8 0.95 1 1``, every net)
     - 58,378
     - 83 min
   * - 2 (``7 -5 3 8 8 8 0.95 1 1``, every net)
     - 55,944
     - 67 min
   * - 3 (``7 0 8 8 32 8 0.95 0 0``, at violations)
     - 17,920 (run 22: 22,054)
     - 44 min
   * - 4 (``7 -1 8 8 32 8 0.95 0 0``)
     - 11,691 (run 22: 15,795)
     - 28 min
   * - 5 (``7 -2 8 8 32 8 0.95 0 0``)
     - 9,497 (run 22: 13,134)
     - 24 min
   * - 6 (``7 -3 8 8 32 8 0.95 0 0``)
     - 8,309
     - 20 min
   * - 7 (``7 -4 8 8 32 8 0.95 0 0``)
     - 7,474
     - 20 min
   * - 8 (``7 -5 8 8 32 8 0.95 0 0``)
     - 6,788
     - 18 min
   * - 9 (``7 -6 8 8 32 8 0.95 0 0``)
     - 6,197
     - 17 min
   * - 10 (``7 0 8 16 32 8 0.95 0 0``)
     - 5,381
     - 15 min
   * - 11 (``7 -1 8 16 32 8 0.95 0 0``)
     - 4,909
     - 18 min

The router's workers held up to 47.8 GB (its own peak figure) on this
machine's 47 GB, and the machine swapped: up to 24 GB in swap during
step 1, whose batches stood 93% idle while pages came back from swap
(``vmstat``), so that step 1 took 83 min against step 0's 59. Nothing else
ran beside the route. A later session's route from the save should take
fewer threads where its steps still reach that memory.

Step 3, the first at violations, left 32% of step 2's count, and steps 4
and 5 removed 35% and 19% of what was left. After step 5 run 25 stands 28%
under run 22's count for the same step (run record *Run 22: the tree on
the second repair, detailed routing*, section 8, where run 22 went on from
a save and left out step 2). Steps 6 to 11 removed 8% to 13% each, at 15
to 20 minutes a step (step 10, the first with the doubled cost of a rule
violation, removed 13%).

The route then stopped before step 12, whose estimated end (the last
step's time and a quarter) fell after 23:15, wrote its wires to the
database and saved ``build/xfb/detail_route.partial.odb`` at 22:57, with
an origin file that names the second repair's checksum and step 12. The
stage failed as designed (``stopped at XFB_ROUTE_STOP before step 12 with
4909 violations``). The times above are the log's seconds rounded to
minutes; the stage's log of this session is kept beside the build folder,
outside the repository, since the next session's run of the stage writes
its own.

Detailed route, second session
==============================

The session of 2026-12-29 found the save and its origin file in the build
folder and went on from it with ``make detail_route XFB_THREADS=12
XFB_ROUTE_STOP="2026-12-29 10:45"`` at 03:12. Before it, the stop's
estimate was changed (commit 215f85a): a step is judged by the last step
of its own kind, over every net or at violations only, since the pass over
every net that comes at step 17 takes about three times a step at
violations, and the last step's time would have let it start within an
hour of the session's end.

The first attempt stopped in the pass of ripup mode 3 over the save:
pin access and set-up took 8 min, and 4 min into the pass the router
printed ``[ERROR DRT-1231] Pin g_ingress\[3\].u_ingress.held_data\[201\]$_DFF_P_/SE
does not have access point``, went on to the end of its batch (20% of the
pass, 13 min, at 44 GB) and then stopped the stage (``Error:
detail_route.tcl, 42 DRT-1231``). The save was left as it was. The flow's
handling of DRT-1231, which removes the named nets' wires and calls the
router again, covered the router's set-up only, not its steps. From this
session it also covers the pass over a routed database (the named nets
lose their wires, the router is set up again and the pass runs again; a
pass of mode 3 routes nets without wires, run record *Run 22: the tree on
the second repair, detailed routing*, section 6) and, in a route that can
stop, any later step (the wires of the steps before it go to the database,
the named nets lose theirs, and the save names that step). Setting the
router up again after a pass that stopped had not been tried when the
second attempt started at 03:40; the procedure was run with stand-ins for
the router's commands (a pass that fails once, three times, a step that
fails in a route that can stop and in one that cannot) and gave the
expected order of calls and errors.

The second attempt was stopped by hand at 03:46, in its pin access, when
the save's violations had been read by kind. The router's report of step
11 (``build/xfb/reports/detail_route.drc.rpt``, 4,909 violations) holds
2,516 Rect Only violations (M4 1,281, M5 947, M2 267, M3 33, M6 21), each
on one of the clock trunk nets that the global route gave twice the width
and spacing (381 of the 824 such nets), spread over 148 of the block's
20 um tiles, where the other violations gather in four tiles at x 120 to
140 um. By the router's table in the log, Rect Only fell from 3,783 after
step 5 to 2,549 after step 11, about 6% a step, against 8% to 13% for the
whole count. The save's wires (read with OpenROAD's Python interface) show one
cause: on M5, VIA56's enclosure is 54 nm long and 24 nm wide, and a 48 nm
trunk wire ends 24 nm past the via's centre, so the enclosure stands 3 nm
past the wire's end and the metal is no rectangle; the router's markers
fit that shape exactly. The M4 markers at a second net fit a 48 nm wire
that meets a 24 nm wire on the same layer, the taper that the router draws
next to a pin; that wire was not found among the save's shapes, so this
second cause is read from the markers alone. Of the 2,360 other
violations, 98 name a clock net, 87 of them Metal Spacing (of 402).

Trunk wires on the save measure 322 um on M2, 1,746 um on M3, 5,527 um on
M4, 6,629 um on M5, 974 um on M6 and 598 um on M7 (15.8 mm, 19 um a net),
so double width only on M6 and M7 would keep little of it. From this
session the detailed route gives the trunk rule each layer's own width and
keeps the double spacing, as the tree builder's rule on the root nets
does; the global route still reserves the double width. On the save, a
trunk net's wires then narrow in place: the M5 wire of the example becomes
24 nm wide on the same path with the same end, and VIA56's enclosure lies
inside its width. The trunk's resistance on M4 and M5 doubles from what
the route had drawn; the own clock check's figures on the global route
(section "The tree on the global route") are the router's estimate and
are to be read again on the routed database. The third attempt started at
03:47 from the same save, with the stage of this commit.

The third attempt (03:47) narrowed the trunk rule on ten layers, met
DRT-1231 on the same scan enable pin 4 min into the pass, and the new
handling removed that net's wires, set the router up again (8 min) and
began the pass anew at 04:15. That pass counted 1,718 violations at 30%
of its workers, 2,789 at 60% and 3,714 at 80% (the save read 4,909 after
step 11 before the trunk narrowed; the whole pass's count was not
reached), and at 80%, at 05:10, the router printed DRT-1231 at
``u_packer.g_k2_entry\[0\].dwords_inverted\[588\]$_DFF_P_/SE``, again the
scan enable pin of a mirrored (MX) SDFHx1 flop. With one new pin a pass
and three attempts, the stage would likely have failed without a save, so
it was stopped by hand at 05:11. From the fourth attempt (05:12) the stage
removes the wires of every net that reaches a scan flop's SE pin (963
nets, 36,319 pins) before the pass over a save, and gives the pass five
attempts.

The fourth attempt removed the wires of the 963 scan enable nets, took
9 min to set the router up, and its pass over the save ran to the end
without DRT-1231 (3,556 s). It counted 5,461 violations at 30% of its
workers, 8,789 at 60%, 12,217 at 80% and 14,286 at 100%, and the
router's table after it read 23,889, of which 9,603 Recheck (Short 5,308,
eolKeepOut 3,785, Metal Spacing 3,498, CutSpcTbl 607, EOL 868, Rect Only
150, Min Width 70). The scan enable nets, routed again on a routed block,
raised the count from step 11's 4,909; Rect Only fell from 2,549 to 150.
Step 12 then printed DRT-1231 at
``g_ingress\[2\].u_ingress.g_slot\[0\].data_q\[23\]$_DFF_P_/D``, 20% into
the step, and stopped at the end of its batch (40%); the route wrote its
wires, that net lost its wires, and the stage saved at 06:55 with 17,493
violations and step 12 to go on from (``stopped on DRT-1231 in step 12``).
No later attempt ran in that session. The stage's log is kept beside the
build folder, outside the repository, with the save as it was.

Each of the three pins that stopped the router on a save (in four stops:
SE three times on two flops, D once) is a pin of an
``SDFHx1_ASAP7_75t_L`` in MX orientation; the D pin has its shape on M2 with a V1 and an M1 stub. The
preferred access points that the save stores for each pin were compared
with the points where the save's wires meet the pins (a script on
OpenROAD's Python interface, outside the repository): they differ even
for unmirrored buffers, so they do not tell which pins will stop the
router, and the cause was not found.

Detailed route, third session
=============================

The session of 2026-12-29 afternoon found the save of 06:55 and went on
from it at 14:56 with ``make detail_route XFB_THREADS=10
XFB_ROUTE_STOP="2026-12-29 22:10"``, with the stage of this section's
commit, in which

- the wires of the scan enable nets are no longer removed on a save: the
  stop at a D pin showed that other pins of the same flops stop it too,
  and routing the 963 nets again had cost the pass about 8,500
  violations (12,217 at 80% of its workers against the third attempt's
  3,714);
- a step that stops on DRT-1231 no longer ends the route: the router
  writes its wires, the named nets lose theirs, the stage saves with that
  step to go on from, and the router is set up again, passes over the
  database and runs the step again, unless that set-up and pass would end
  after XFB_ROUTE_STOP (then the stage stops with the save);
- ten threads instead of twelve, since the router's workers reached 45 to
  47 GB at twelve in the fourth attempt's pass and step, on 47 GB.

The clock trunk rule read the layers' own width from the save already (no
layer narrowed). Pin access and set-up took 9 min, and the pass over the
save took 62 min (4,371 s with the set-up) and counted 10,924 violations
(Short 3,627, eolKeepOut 2,805, Metal Spacing 2,897, EOL 656, CutSpcTbl
443, Min Area 337, Rect Only 102, Min Width 48, Recheck 9), against
17,493 at the save, whose count held 6,399 Recheck. Step 12 then printed
DRT-1231 at ``u_packer.g_k2_entry\[0\].dwords_inverted\[6\]$_DFF_P_/SE``
(an SDFHx1 in MX orientation, a scan enable net routed in the fourth
attempt) 10% into the step, and the new handling wrote the wires, removed
that net's and saved at 16:25 (step 12 to go on from), and set the router
up again.

That pin's net still had its wires in the save of 06:55, so its shapes
at the pin could be read: an M2 wire enters the pin's M2 shape from the
west and ends 26 nm inside it, and beside its end lies a patch of M2
15 nm by 18 nm. Over the whole save, 134 nets held a wire shape shorter
than its layer's width (139 patches of 12 by 18 nm and this one of 15 by
18 nm, all on M2), nearly all at scan flops' SE, SI and D pins, the pins
whose shapes lie on M2; the save of 16:25 holds 133 such nets, all of
12 by 18 nm. One stop with its wires read is not proof of the cause, but
a stop costs the set-up and the pass (about 70 min), and routing 133 nets
again costs a few violations each. The route was therefore stopped by
hand at 16:45, 10% into its second pass, and started again from the save
of 16:25 at 16:46 with ``XFB_THREADS=14`` (the router's memory read 45 GB
at 20% of a pass at ten threads as at twelve, so it does not follow the
threads), with the stage of commit 5f4fb4d: on a save, every net whose
wires hold a shape under its layer's width (``flow/short_shapes.py``)
loses them before the pass (commit 5f4fb4d). It removed the wires of 133
nets. Commit fcb315a, which this run does not carry, also removed them
after the save that a stop in a step makes, before the router was set up
again in the same process; commit d0e32cc replaced that path (below), and
each start from a save removes them.

The pass over the save took 46 min at fourteen threads (3,318 s with the
set-up) and counted 12,529 violations, of which 1,291 Recheck: the 133
nets routed again added about 300 others against the first pass (11,238
against 10,915 at the end of the router's workers). Step 12 ran from
17:45 and had brought the count to 5,024 at 90% of its workers when the
router printed DRT-1231 at
``u_line_queue.g_entry\[44\].entry_q\[13\]$_DFF_P_/SI``, an SDFHx1 in R0
orientation, whose net was not among the 133. The stage wrote the wires,
removed that net's, saved (step 12 to go on from, 5,024 violations) and
set the router up again. So the removal of nets with short patches did
not prevent this stop. In the save of 06:55 that net meets the pin's M2
shape from the east with an M2 wire that overlaps it by 2 nm and a 30 nm
M2 piece inside it; the router's patches (rectangles in the database's
wire encoding) lie on 148,188 of the nets in that save, so they do not
mark the stopping pins either. The cause of DRT-1231 on a save is not
known; each stop costs the router's set-up and a pass (55 min at
fourteen threads), while the work of the steps before it is kept.

The router set up again in the same process after it had written its
wires passed over the database (47 min, 9,783 violations at the end of
its workers) and then stopped with ``[ERROR DRT-0206] checkConnectivity
error``, 111 nets with pins not visited, clock nets among them; the stage
failed at 19:32 without a save, and the save of 18:34 stood. Setting the
router up again after a failed pass, without its wires written, had
worked in the second session. From the next commit a step that stops on
DRT-1231 ends the stage with its save, and ``make detail_route`` starts
the stage again in a new process, up to five times; each attempt's log is
kept beside the stage's. The route started again from the save of 18:34
at 19:38 with ``make detail_route XFB_THREADS=14 XFB_ROUTE_STOP="2026-12-29
22:25"``, with that stage.

After that start, the stage removed the wires of 54 nets with short
patches, set the router up and passed over the save of 18:34 in 55 min at
fourteen threads (3,870 s with the set-up), to 7,066 violations (Min Area
648, mostly on M4 and M5, Short 1,556, eolKeepOut 1,494, Metal Spacing
1,925, Recheck 798). Min Area had not appeared in the morning's pass and
read 337 in the afternoon's first; it was not analysed. Step 12 then
stopped on DRT-1231 at
``u_packer.g_line\[3\].hold_data_inverted\[428\]$_DFF_P_/SE`` (the seventh
stop, an SDFHx1) before any of its batches ended; the stage wrote the
wires, removed that net's and saved at 20:58 (7,066 violations, step 12 to
go on from), and ``make detail_route`` started the stage again from the
save in a new process, as designed (seen once). That second attempt could
only have repeated the pass before the stop time, so it was stopped by
hand at 21:03, and the save of 20:58 stood in the build folder at the
session's end.

End of run 25
=============

The next session (2026-12-30) began on a new machine with an empty
``/var/cache``: the build folder, the save of 20:58 and the route's logs
were gone, so run 25 ends with no routed database. That session laid the
same RTL and flow out again from a clean build folder on twelve threads;
its figures equalled run 25's through detailed placement, and it was in
the clock tree's stage when the session ended, with nothing landed. The
session of 2027-01-01 began on yet another new machine, and run 26 lays
the same RTL and flow out once more (run record *Run 26: run 25 again on
a new machine*).
