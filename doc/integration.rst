.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing Forsythia-XFB in the GPU top
.. ----------------------------------------------------------------------------

===================================
Forsythia-XFB integration notes
===================================

Forsythia-XFB is delivered as a hardened block for the GPU top, once for the
A0 stepping and once for B0. Both have the same outline, pins, power grid
and clock tree. The port protocols are those of *Forsythia-XFB interface*,
and the figures below refer to *Forsythia-XFB specification* by section.

1 Clocks
========

``clk`` is the core clock at 937.5 ps and ``ring_clk`` the register ring
clock at 10 ns. The two are asynchronous, and both run at 10 ns in the
``shift`` mode. The block's ``clk`` tree has at most 350 ps insertion delay
and 80 ps skew, and the top balances its leaves at the L2 and the core
fabric against that insertion. Port budgets count from the mean clock
arrival at the block's port registers, and the top must meet the external
delays of the specification, section 9.

2 Resets
========

2.1 Order and length
--------------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring node. Both
are active low and are synchronized inside the block, and they may be
asserted and released in any order. ``rst_n`` must be low for at least 64
``clk`` cycles and over at least three rising edges of ``ring_clk``.
``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. What each
reset does alone is given in *Forsythia-XFB interface*, section 8. In
``scan_mode`` the tester drives both resets directly.

2.2 Credit grant
----------------

The senders on the core return network and the sequence allocator leave
reset holding no credits. The block's ``clk`` domain leaves reset two edges
after ``rst_n`` rises and starts its grant 16 edges later, so the first
credit pulse appears 18 edges after ``rst_n`` rises. Senders and the
allocator must therefore leave reset, and take every credit pulse, within 12
cycles of ``rst_n`` rising (*Forsythia-XFB interface*, section 3.4). They
must be reset by the same ``rst_n``, through synchronizers of their own,
because a sender that kept its credits through the block's reset would
overflow its buffer with the new grant.

2.3 L2 write port
-----------------

``rst_n`` must also reset the L2's write port, which then discards every
write in progress and every pending B response (*Forsythia-XFB interface*,
section 8.1). Without it, an address that the L2 took before the reset is
completed with the first data beat after it. The port is in reset for at
least 60 cycles when it takes ``rst_n`` through a two-flop synchronizer.
The block presents no AXI valid earlier than 30 edges after ``rst_n``
rises, since no record can reach the line queue sooner after the grant.

3 Register ring
===============

The block is one node of the daisy-chained register ring, with node number
``RING_NODE`` = 5. The number is a parameter of the RTL, and the hardened
views are built with it, so another number needs a new build. The node
forwards frames for other nodes one ``ring_clk`` cycle after it receives
them, and answers its own requests within 6 ``ring_clk`` cycles of the last
word (*Forsythia-XFB interface*, section 6.1).

4 Pins
======

Table 1 gives the pin sides. Ingress pins run from port 0 at the north end
to port 3 at the south end. The pin order file for the GPU top is written
by the script that places the pins, and the abstract comes from the routed
database (section 6.1).

=====  ============================================================================
Side   Pins
=====  ============================================================================
west   ``ing_valid``, ``ing_last``, ``ing_seq``, ``ing_data``, ``crd_ing``,
       ``crd_slot``
east   ``axi_aw*``, ``axi_w*``, ``axi_b*``
north  ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_clk``, ``ring_rst_n``, and ``clk`` and ``rst_n``
       at the centre
south  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  ============================================================================

5 Power
=======

The supply pins are the block's M9 straps of VDD and VSS, and the top's
grid connects to them there. Signals use M1 to M7, and M8 and M9 carry the
block's mesh, so the top routes nothing over the block. The block keeps its
static IR drop within 3% of the supply (21 mV at 0.7 V) at the sustained
workload's power. That share is the block's alone, and the drop of the
top's grid up to the M9 pins adds to it.

6 Views
=======

Table 2 lists the hand-off views.

=========  =========================================================================
View       Content
=========  =========================================================================
GDS        layout of the routed block, with the macros as empty outlines (the kit's
           register files have no layout)
LEF        abstract with the outline, pins, and obstructions on M1 to M9
Liberty    timing model of the ports at SS, TT and FF, setup and hold at inputs and
           clock to output at outputs, from the routed database
Netlist    Verilog netlist of the routed block
SPEF       extracted parasitics of the routed block
SDC        constraints of the ``func`` and ``shift`` modes
=========  =========================================================================

The port paths in the Liberty model end at registers beside the pins and do
not pass through a macro. The macros have only a typical timing view, which
is derated by 10% at every corner, and their power is taken as 2.5 mW each.
Every figure that rests on them, the block's internal timing, its power and
its IR drop, is therefore an estimate.

6.1 Files
---------

The abstract, the pin order file, the netlist and the timing models are
written by ``make views`` once the final stage has written the routed
database. Table 3 lists the files.

================  ===========================================================
File              Content
================  ===========================================================
``xfb.lef``       abstract of the routed database by ``write_abstract_lef``,
                  with the pins and the obstructions as OpenROAD gives them
``xfb.pins``      pin order file of the pin placement, compared pin by pin
                  with the routed database before it is copied
``xfb.v``         Verilog netlist of the routed database, tap cells included
``xfb_slow.lib``  timing model at SS
``xfb_typ.lib``   timing model at TT
``xfb_fast.lib``  timing model at FF
================  ===========================================================

6.2 Timing models
-----------------

Table 4 gives the corners of the timing models. Each model is a cell named
``xfb`` in a library of its own name.

=========  ============  =======  ===========  ==============
Corner     Library       Supply   Temperature  Cells
=========  ============  =======  ===========  ==============
slow       ``xfb_slow``  0.63 V   100 C        SS
typical    ``xfb_typ``   0.70 V   25 C         TT
fast       ``xfb_fast``  0.77 V   0 C          FF
=========  ============  =======  ===========  ==============

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, which loads only that corner's cells, the macros' typical view, the
routed block's extracted parasitics and the ``func`` constraints. One
extraction serves all three corners. A session with more than one corner
would give the fast model the slow corner's clock to output, which hides
hold misses at the top. The constraints are read without their
``set_driving_cell`` lines, because the model writer adds the clock port's
driving cell to every arc. ``make views`` then reads each model back into
OpenSTA under a probe of the block and fails unless the fast model's clock
to output at ``axi_awvalid`` and ``crd_ing[0]`` is below the slow model's.

The clock latency of the block's trees is in the views. Every arc counts
from the ``clk`` or ``ring_clk`` port, and each clock port carries the
tree's earliest and latest insertion delay as its minimum and maximum clock
tree path. The top must time the block with propagated clocks, because with
an ideal clock OpenSTA takes the insertion delay out of the arcs. The top's
tree allows for this latency as section 1 describes. The models list
``VDD`` and ``VSS`` as inputs without arcs, and the netlist has no supply
ports, so the top's timing netlist leaves them open.
