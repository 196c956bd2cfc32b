.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing Forsythia-XFB in the GPU top
.. ----------------------------------------------------------------------------

===================================
Forsythia-XFB integration notes
===================================

Forsythia-XFB is delivered to the GPU top as a hardened flat block in ASAP7,
once for the A0 stepping and once for B0. Both steppings have the same RTL,
outline, pins, power grid and clock tree. The port protocols are those of
*Forsythia-XFB interface*, and the targets are those of *Forsythia-XFB
specification*.

Every figure below names the run that produced it. Run 17 is the only
routed run so far, and it is not signed off: it misses setup, hold, slew,
the clock tree limits, IR drop and DRC. Its figures describe the
database that exists today, not the one that will be delivered. A figure
that only the final routed database can give is listed in section 11 as an
open item, with what will produce it.

1 Outline and pins
==================

The die is 205.740 x 308.610 um and the core 203.580 x 305.370 um
(specification, section 10). The block has 1,664 signal pins, each a shape
0.240 um deep at the die edge, and two supply pins on M9 (section 6). Table
1 gives the pin sides and the order along each side.

=====  =====  =====  ======================================================================
Side   Layer  Pins   Order
=====  =====  =====  ======================================================================
west   M4     946    from north to south, for p = 0 to 3: ``ing_valid[p]``, ``ing_last[p]``,
                     port p's ``ing_seq`` and ``ing_data`` bits from the highest, then
                     ``crd_ing[p]``, with ``crd_slot[1:0]`` after ``crd_ing[1]``
east   M4     646    from north to south: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
                     ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``,
                     ``axi_wvalid``, ``axi_wready``, ``axi_wlast``, ``axi_wstrb``,
                     ``axi_wdata``, ``axi_bvalid``, ``axi_bready``, ``axi_bid``,
                     ``axi_bresp``, each bus from its highest bit
north  M5     38     from west to east, between x = 83.3 and 122.4 um: ``ring_clk``,
                     ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``clk``
                     (x = 101.868 um), ``rst_n``, ``ring_out_valid``,
                     ``ring_out_data[15:0]``
south  M5     34     from west to east: ``scan_in[k]`` and ``scan_out[k]`` of chains 0 to 7,
                     ``scan_en``, ``scan_mode``, then chains 8 to 15
=====  =====  =====  ======================================================================

Each port's ingress pins sit beside its own slice of the ingress band. The
pin order file ``xfb.pins`` gives one line a pin, with its side, name,
layer and the x and y of its centre in um. It is written when the pins are
placed, checked against the routed database before it is handed off, and
checked again against the abstract's pins (section 8).

2 Clocks
========

Table 2 lists the clocks. They are asynchronous to each other.

============  ======  =================  ============  ===========================
Clock         Pin     Functional period  Shift period  Domain
============  ======  =================  ============  ===========================
``clk``       north   937.5 ps           10 ns         every unit but the ring node
``ring_clk``  north   10 ns              10 ns         ring node
============  ======  =================  ============  ===========================

The port delays of the block's SDC count from the mean arrival of each
clock at the block's registers, not from the clock pin. The top balances its
L2 and core-fabric leaves against that mean arrival, and the specification
caps the block's ``clk`` insertion delay at 350 ps with 80 ps skew at SS.
Table 3 gives run 17's routed figures at each corner, with 5% OCV on the
extracted parasitics. The mean arrival, midway between early and late, is
that of the ``func`` mode timing reports (``timing/func_*.txt``). The first
and last register are those of the own clock check (``make clock-check``),
which ranks the registers by their late arrival.

=======  ==============  ==================  =================  ==================
Corner   ``clk`` mean    ``clk`` first       ``clk`` last       ``ring_clk`` mean
                         register            register
=======  ==============  ==================  =================  ==================
SS       293.9 ps        281.0 ps            392.4 ps           69.7 ps
TT       236.1 ps        226.8 ps            326.4 ps           54.8 ps
FF       206.6 ps        199.2 ps            294.8 ps           47.2 ps
=======  ==============  ==================  =================  ==================

Run 17 misses the cap at SS (392.4 ps insertion and 111.4 ps skew). The
tree of run 18 gives 335.1 ps and 42.3 ps at SS with estimated wires; its
routed figures are an open item. In the ``shift`` mode the mean ``clk``
arrival at SS is 288.0 ps (run 17).

The timing models carry the latency of the trees. Every arc counts from the
``clk`` or ``ring_clk`` pin, and each clock pin carries the tree's shortest
and longest path as its minimum and maximum clock tree path. The top must
time the block with propagated clocks, since with an ideal clock OpenSTA
takes the insertion delay out of the arcs. Table 4 gives the rising-edge
values of run 17's models.

=======  =================  =================  ======================
Corner   ``clk`` minimum    ``clk`` maximum    ``ring_clk`` min, max
=======  =================  =================  ======================
SS       249.6 ps           366.0 ps           59.6 ps, 66.4 ps
TT       202.5 ps           305.6 ps           47.6 ps, 53.1 ps
FF       177.9 ps           276.8 ps           41.5 ps, 46.3 ps
=======  =================  =================  ======================

3 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring node. Both
are active low, are synchronized inside the block by two flops, and may be
asserted and released in any order. Table 5 gives their minimum lengths
(specification, section 6.4, and *Forsythia-XFB interface*, section 8).

===============  ============  ===================================================
Pin              Domain        Minimum low time
===============  ============  ===================================================
``rst_n``        ``clk``       64 ``clk`` cycles, and at least 3 rising edges of
                               ``ring_clk``
``ring_rst_n``   ``ring_clk``  4 ``ring_clk`` cycles
===============  ============  ===================================================

With both low, each minimum applies. In ``scan_mode`` both synchronizers are
bypassed and the tester drives the resets directly.

The senders on the core return network and the sequence allocator leave
reset holding no credits. The block's ``clk`` domain leaves reset two edges
after ``rst_n`` rises, and the first credit pulse appears 18 edges after
``rst_n`` rises. Senders and the allocator must therefore leave reset, and
take every credit pulse, within 12 cycles of ``rst_n`` rising
(*Forsythia-XFB interface*, section 3.4). They must be reset by the same
``rst_n`` through synchronizers of their own, because a sender that kept
its credits through the block's reset would overflow its buffer with the
new grant.

``rst_n`` must also reset the L2's write port, which then discards every
write in progress and every pending B response (*Forsythia-XFB interface*,
section 8.1). Without it, an address that the L2 took before the reset is
completed with the first data beat after it. The port is in reset for at
least 60 cycles when it takes ``rst_n`` through a two-flop synchronizer.
The block presents no AXI valid earlier than 30 edges after ``rst_n``
rises.

4 Register ring
===============

The block is one node of the daisy-chained register ring, with node number
``RING_NODE`` = 5. The number is a parameter of the RTL, and the hardened
views are built with it, so another number needs a new build. The node
forwards frames for other nodes one ``ring_clk`` cycle after it receives
them, and answers its own requests within 6 ``ring_clk`` cycles of the last
word (*Forsythia-XFB interface*, section 6.1).

5 Port timing
=============

Table 6 gives the external delays that the block's SDC assumes, from the
mean clock arrival of section 2. Minimum delays are 0 on every port.
Outputs are loaded with 5 fF, and inputs are driven by a BUFx4 in the
block's own timing but by nothing in the timing models.

==================  ==========================================  ==============  ==========================
Interface           Ports                                       Clock           External delay (max)
==================  ==========================================  ==============  ==========================
Ingress             ``ing_valid``, ``ing_last``, ``ing_seq``,   ``clk``         515 ps in
                    ``ing_data``
Credits             ``crd_ing``, ``crd_slot``                   ``clk``         470 ps out
AXI4 write          ``axi_*``                                   ``clk``         375 ps in and out
Register ring       ``ring_in_*``, ``ring_out_*``               ``ring_clk``    4 ns in and out
Scan, ``func``      ``scan_*`` (chain 15 on ``ring_clk``)       ``clk``         375 ps (chain 15: 4 ns)
Scan, ``shift``     every port                                  both, at 10 ns  4 ns in and out
Resets              ``rst_n``, ``ring_rst_n``                   none            one ``clk`` period to the
                                                                                first synchronizer flop
==================  ==========================================  ==============  ==========================

Table 7 gives the port timing of run 17's models, read back in OpenSTA with
propagated clocks and 5 fF on each output. Times count from the clock edge
at the block's clock pin and are the worst of each interface. Setup and hold
are what an input needs around that edge, and the clock to output is the
longest and shortest path to an output.

=======  ==============  ==============  ==============  ================  ================  ================
Corner   Ingress setup,  AXI inputs      Ring inputs     Credits clock to  AXI outputs       Ring outputs
         hold            setup, hold     setup, hold     output            clock to output   clock to output
=======  ==============  ==============  ==============  ================  ================  ================
SS       -63.1, 269.9    182.0, 192.6    163.2, 13.5     501.9 to 680.2    400.7 to 627.1    173.2 to 194.7
TT       -66.8, 239.3    128.7, 165.3    110.8, 14.2     386.4 to 521.5    308.7 to 491.4    127.5 to 140.7
FF       -70.6, 225.9    104.8, 154.1    84.5, 18.4      324.2 to 432.0    258.2 to 412.9    100.7 to 110.0
=======  ==============  ==============  ==============  ================  ================  ================

All values are in ps. Every port path ends at or starts from a register
beside its pin and passes through no macro. Run 17 misses hold on 1,385
endpoints at FF, the worst at the ingress input registers by 56.2 ps against
the minimum input delay of 0, so the ingress hold figures above will change
once the block is repaired.

6 Supply
========

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``, and the
top's grid connects to them there. In run 17 each rail has 10 straps 1.6 um
wide, 21.6 um apart, from y = 1.611 to 306.999 um. Signals use M1 to M7,
and M8 and M9 carry the block's mesh. The grid that follows run 17
(specification, section 8) has 2 um straps on M8 and M9, so the supply pins
of the delivered abstract will differ from run 17's.

The block's static IR drop must stay within 3% of the supply (21 mV at
0.7 V) on each rail at the sustained workload's power. The block is one
level, so the 3% is its own, and the drop of the top's grid up to the M9
pins adds to it. Sign-off feeds the block at 35 points a rail on the M9
straps, 43.2 um apart in x and y, as the top's bumps would
(``signoff/xfb_power.toml``, written by ``make power-sources`` from the
routed database). A top that feeds the block more sparsely sees more drop.
Table 8 gives the figures of sign-off's IR check on run 17 (``signoff run
--only ir``, build ``ir17``) at the typical corner.

=====  ===========  ===================  ===========  ==================
Rail   Power        Worst drop           Mean drop    Limit
=====  ===========  ===================  ===========  ==================
VDD    283 mW       125 mV (17.86%)      44.7 mV      21 mV (3%)
VSS    283 mW       121 mV (17.29%)      35.2 mV      21 mV (3%)
=====  ===========  ===================  ===========  ==================

Run 17 misses the limit on both rails, worst at the line-queue macros. The
grid of run 18 gives 2.30% on ``VDD`` and 2.88% on ``VSS`` in an own estimate
on run 17's cells, which read about 20% below sign-off on the old grid. The
drop of the delivered grid is an open item. The power includes 2.5 mW for
each of the 22 macros, which is an assumed figure (section 10).

7 Abstract
==========

The abstract ``xfb.lef`` is written by ``write_abstract_lef`` from the routed
database. It holds the outline (``SIZE 205.74 BY 308.61``), the signal pins
on M4 and M5, the supply pins on M9, and the drawn shapes of every layer as
obstructions. Table 9 gives the share of the die that the obstructions
cover in run 17's abstract.

================  =================================================  ==========
Layer             Content                                            Covered
================  =================================================  ==========
M1, M2, M3        cell pins, rails, signal wires                     94.7%, 96.4%, 94.8%
M4                macro pins, signal wires, west and east pins       86.1%
M5                grid straps, signal wires, north and south pins    72.8%
M6, M7            grid straps, signal wires                          45.4%, 40.1%
M8, M9            supply mesh, M9 supply pins                        21.1%, 23.1%
implant layers    threshold-voltage implants of the cells            7.0% to 18.6%
================  =================================================  ==========

The obstructions are the shapes themselves, not whole layers, so a router
sees free tracks over the block on every layer. The block's timing counts no
wiring of the top above it. The top therefore places a routing blockage of
its own over the outline for signals, and reaches the block only at its pins
and, on M9, its supply pins.

8 Views
=======

``make views`` writes the hand-off set of the A0 build folder into
``build/xfb/views``, and ``make route`` ends with it. ``make views-b0``
writes that of ``build/xfb_b0``. Both read only the build folder's routed
database, netlist, GDS, parasitics and the pin order file, so either can run
again on an existing build, and ``make views XFB_BUILD=folder`` serves any
other folder. ``XFB_VIEWS_IR`` names the sign-off IR run to gather, by
default ``build/signoff/NAME-ir`` for a folder ``NAME``. Table 10 lists the
files.

=========================  ===================================================================
File                       Content
=========================  ===================================================================
``xfb.odb``                routed database after fill
``xfb.gds``                layout, with the macros as empty cells (the kit's register files have
                           no layout)
``xfb.lef``, ``xfb.pins``  abstract and pin order file (sections 1 and 7)
``xfb.v``                  Verilog netlist of the routed database
``xfb_slow.lib`` and so    timing models at SS, TT and FF, libraries ``xfb_slow``, ``xfb_typ``
on                         and ``xfb_fast``, each with one cell ``xfb``
``xfb_slow.spef`` and so   extracted parasitics for each corner
on
``xfb_func.sdc``,          constraints of each mode as OpenSTA writes them back, with every
``xfb_shift.sdc``          port delay bound to its reference register
``timing/``                setup and hold at each corner in each mode: summary, worst endpoints
                           and the worst path of each group; ``summary.txt`` joins the six
``ir/``                    sign-off's IR report of this database, each rail's log and voltage
                           map, and ``summary.txt``, which says so plainly when there is none
=========================  ===================================================================

Each timing model is written in an OpenROAD session of its own, which loads
only that corner's cells, the macros' typical view, the parasitics and the
``func`` constraints without their ``set_driving_cell`` lines. With more
than one corner in a session the fast model would take the slow clock to
output, which hides hold misses at the top. The driving cells are left out
because the model writer adds the clock port's driver to every arc. The
arcs carry no derate, since the top applies its own. The kit's extraction
rules hold one process corner, so the three SPEF files are one extraction,
as in sign-off, unless the build folder holds one for each corner
(``final_slow.spef`` and so on). Each mode and corner is timed in a session
of its own as well, and the SDC is written from the SS session, whose clock
arrival chooses the reference registers.

The IR report comes from ``signoff run --only ir`` on the same database and
is gathered only when its recorded database checksum matches. The views do
not start that run.

``make views`` then checks the set. Every file must be present and not
empty, each model must be named for its corner and carry its corner's
nominal supply, the abstract's pins must stand at the places and on the
sides of the pin order file, and, read back under a probe of the block, the
fast model's clock to output must be below the slow one's. A missing IR
report is listed as open and does not fail the check. A copy of the set
with the slow model as the fast one, two pins of the abstract swapped and
an empty SPEF must fail on each fault, and did on run 17.

Table 11 gives the time of each view on run 17, with two sessions at a time
on one thread each. The whole set took 14 minutes 15 seconds.

====================================  ==========================
View                                  Time
====================================  ==========================
copies of database, GDS, netlist,     under 10 s together
SPEF
abstract and pin order check          40 s
timing model, SS, TT, FF              176 s, 173 s, 176 s
timing report, ``func``, SS, TT, FF   177 s, 174 s, 176 s
timing report, ``shift``, SS, TT, FF  138 s, 147 s, 149 s
IR gathering, check, bad-input check  under 10 s together
====================================  ==========================

9 A0 and B0
===========

B0 is a timing ECO on A0's routed database. Table 12 gives what differs.

==========================  ===============================  =====================================
Item                        A0                               B0
==========================  ===============================  =====================================
Hold uncertainty            5 ps                             10 ps
Data transition limit       150 ps                           110 ps
Clock transition limit      80 ps                            80 ps
Setup uncertainty           30 ps                            30 ps
RTL, macros, pins, outline  frozen at A0                     same as A0
Power grid, clock tree      A0's                             same as A0
Cells                       A0's                             at most 2% of A0's instances added or
                                                             moved, others unchanged
Constraints                 ``xfb_func``, ``xfb_shift``      ``xfb_b0_func``, ``xfb_b0_shift``,
                                                             which add the two B0 margins
Build folder                ``build/xfb``                    ``build/xfb_b0``
Sign-off configuration      ``xfb``                          ``xfb_b0``
==========================  ===============================  =====================================

The pin order file, the abstract's outline and pins, and the supply pins of
B0 are those of A0, and ``make views-b0`` checks B0's database against A0's
pin order file. The clock latency and the port timing of B0 can move by the
cells that its ECO adds or resizes, so the top reads B0's own models. Run
17 without an ECO has 1,886 hold endpoints at 10 ps and 20,269 pins over
110 ps, which would take about 22,155 changed cells against a budget of
4,097 (2%), so B0 needs a repaired A0 first.

10 Estimates
============

Both register files have a typical timing view only, which the constraints
derate by 10% at every corner, and their power is taken as 2.5 mW each.
Every figure that rests on them is an estimate. These are the setup and
hold of the paths through the macros in the timing reports, the block's
power and the IR drop of section 6. The port timing of section 5 passes
through no macro and is not an estimate on that account, but the clock
latency of sections 2 and 5 includes the macros' clock pins as loads of the
tree, taken from the same typical view.

11 Open items
=============

Table 13 lists the figures that are not known yet and what will produce
each. None is given above.

============================================  ============================================================
Figure                                        Produced by
============================================  ============================================================
A0 routed setup, hold and slew at its         the routed successor of run 18 (``make route``), then
targets                                       ``timing/summary.txt`` of ``make views`` and sign-off
A0 clock insertion, skew and latency          ``make clock-check`` and the models of ``make views`` on that
                                              database
A0 port timing and abstract                   ``make views`` on that database
A0 static IR drop                             ``signoff run signoff/xfb.toml --only ir --out
                                              build/signoff/xfb-ir`` on that database, gathered by
                                              ``make views``
A0 DRC at the grid's via stacks               sign-off of that database
Every B0 figure                               the B0 ECO stage on A0's final database, then ``make
                                              views-b0`` and ``signoff run signoff/xfb_b0.toml --only ir
                                              --out build/signoff/xfb_b0-ir``
============================================  ============================================================
