.. ----------------------------------------------------------------------------
.. 13-routed.rst : run 17 routed, first whole sign-off run
.. ----------------------------------------------------------------------------

==========================================
Run 17: detailed routing and first sign-off
==========================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Detailed routing
==================

Run 17's global route (RTL of commit f91eb4d) was routed in detail by the
flow of commit 40fd46f on eight threads, in one call of the router to
iteration 64. It ended clean after 33 iterations in 3 h 36 min, with no
antenna violation (the kit has no antenna rules)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2137843 um.
   Total number of vias = 2687959.
   [INFO DRT-0267] cpu time = 19:38:56, elapsed time = 03:35:41, memory = 6126.63 (MB), peak = 47775.01 (MB)

Table 1 gives the violations after each iteration that took longer than a
few minutes. From iteration 5 on each took two to five minutes.

.. list-table:: Table 1. Detailed routing of run 17
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
   * - pin access
     - --
     - 9.6
   * - 0
     - 108,293
     - 42.2
   * - 1
     - 31,425
     - 47.7
   * - 2
     - 28,754
     - 31.5
   * - 3
     - 4,206
     - 16.2
   * - 4 to 32
     - 1,979 falling to 0
     - about 90 in all

The router ran with jemalloc in place of the C library's allocator and
reported a peak of 47.8 GB, against about 63 GB on six threads in the
earlier attempts. Two earlier starts went on from the save after iteration
0. Each found its pin access again, spent about half an hour passing over
the unchanged wires, and named the same six flop pins without an access
point (DRT-1231), pins that lie under the first iteration's shorts. The
route is therefore one call again (``flow/settings_route.tcl``), and a
second call on a routed database removes the wires of the nets that
DRT-1231 names and routes again (``flow/route_access.tcl``).

2 Routed timing without the ECO
===============================

The fill failed at first with DPL-0050 (no LVT fill fits between RVT
cells), so fill now covers all three threshold flavours, and the stream
was first written under a name KLayout could not take a format from. With
both fixed, the final stage and the GDS were made from the routed database
without the ECO (``XFB_ECO=0``). The flow's own extraction gives:

.. list-table:: Table 2. Run 17 routed, before any repair on the routed database
   :header-rows: 1

   * - Figure
     - Global route (run 17)
     - Routed
   * - Setup WNS at SS
     - -66.7 ps
     - -157.8 ps on ``u_packer.g_line[3].hold_data_inverted[115]``
   * - Setup TNS at SS
     - -2.8 ns
     - -41.2 ns
   * - Hold WNS at FF
     - -55.9 ps
     - -53.3 ps, 976 endpoints
   * - Pins over the 150 ps slew limit
     - 566
     - 1,838, worst 406.6 ps
   * - Clock tree at SS (own check)
     - --
     - insertion 392.4 ps, skew 111.4 ps, slew 176.5 ps at ``clkbuf_leaf_129_clk/A``

The clock check fails at every corner: insertion is over 350 ps at SS only
(326.4 ps at TT), skew is 95.6 to 111.4 ps against 80, and 93 to 266 pins of
the tree are over 80 ps. The ECO does not touch clock nets, so the tree has
to be rebuilt with shorter leaf wires, which means another detailed route.

The B0 trial on this database counts 1,886 hold endpoints under 10 ps of
uncertainty and 20,269 pins over 110 ps, an estimate of 22,155 changed cells
against the budget of 4,097. The A0 margins (110 ps slew target, 10 ps hold
margin) act only through the ECO, which has not finished, so the count is to
be taken again after it.

The own checks passed on this database: scan shift of all sixteen chains
(broken copy rejected), SLVT 18.22% of 204,832 cells, hold buffers 2.89% of
cell area, no control output unknown after reset. The views were written and
their check passed (clock to ``axi_awvalid`` 459.9 ps slow, 297.1 ps fast).

3 ECO on the routed database
============================

The ECO stage had never run on a routed database. Tried first on the
platform's gcd design, it showed two faults: extraction in the ECO's own
session rewrote the wires, and the router then found nets broken (DRT-0206),
and repair_timing's buffering moves stopped on RSZ-0074. Extraction now runs
in a process of its own, and setup is repaired by sizing and pin swaps.

On run 17 the slew repair found 2,891 violations and inserted 3,292
buffers, after which repair_timing crashed in ``sta::Search::endpoints``.
With the timing repairs first, setup went from -157.8 to -71.0 ps (TNS
-41.2 to -6.0 ns, 1,045 threshold swaps) and hold reached +5.0 ps with 20
buffers, but the slew repair then stopped on RSZ-0074 at a net that the
hold repair had changed. The slew repair now runs in a session of its own
ahead of the timing repair (stages ``eco_design`` and ``eco``). That split
had not reached the ECO's detailed routing when this record was written.

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/xfb.toml -j 8 --out
build/signoff/run17``) read the final database and GDS made without the
ECO. Its first results::

   PASS  size         2 of 2 items passed, 47 s
   OPEN  drc          3 of 5 items passed, 1393 s
           fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (111.78, 115.02) in xfb, ...
           fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   OPEN  electrical   7 of 13 items passed, 2677 s
           fail slew/func/SS: 1832 pins over; worst _211332_/C1 0.4066 ns (at most 0.15)
   OPEN  slack        29 of 36 items passed, 2688 s
           fail setup/func/SS: -0.15778 ns (at least 0), ... 1114 of 79356 endpoints miss, by 41.21 ns in all
           fail hold/func/FF: -0.056171 ns (at least 0), ing_data[613] to g_ingress[2].u_ingress.in_data[165]$_DFF_P_/D; 1385 of 79348 endpoints miss

Antenna, structure, equivalence, placement, gate simulation, RTL, grid,
macros, parasitics, corners, power and LVS passed, failing only on their
stale pending rows, which were removed. The DRC markers are 1.536 um tall
M6 shapes at the via stacks from the M6 straps to the M8 straps, 10.8 um
apart, and the V7 enclosures at the same places, so the grid's M6 to M8
connection has to change, which means a new place and route. The crossing
entry for the resets in shift mode matched nothing, since shift mode is not
searched, and was removed; ``signoff run --only crossings`` then passed but
for its stale row (152 s).
