.. ----------------------------------------------------------------------------
.. 06-clock-tree.rst : clock trees on the placed trial netlist
.. ----------------------------------------------------------------------------

==========================
Runs 5 to 7: clock trees
==========================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

The trees were built on run 1's placed database with ``make only
STAGE=cts`` and measured by the own clock check at SS in ``func`` mode with
placement parasitics. They decided how clock gates, free registers and the
register files join the tree.

The RTL has about 110 clock gates, several over thousands of registers that
spread across the die (``u_packer.k2_gclk`` alone has 5,049). The tree
builder put the gates on a tree of its own, built a full tree below each
gate, and delayed the free registers by a chain of five BUFx16f to match. A
gate over the whole die thus cost two trees in series. The builder's
``-repair_clock_nets`` also put two BUFx6f on the port's wire ahead of the
root (63 ps). Run 5 had no leaf for the macro clock pins either (the search
read clock pins as non-signal pins), which left them 4.3 ns late.

Run 6 cloned each gate once for every 30 registers and hung a buffer a macro
on the nearest register leaf. Run 7, the one kept, places a leaf driver
among every group of registers: a gate's registers are halved along the
longer side down to groups of at most 28 registers within 60 um, each group
gets a clone (ICGx8DC), free registers get BUFx12f leaf buffers grouped the
same way, and each macro clock pin gets a BUFx12f of its own. The builder
then runs on the ports' nets only, three leaf drivers to a cluster buffer,
and a BUFx16f at the pin with a repeater every 80 um drives the wire to the
root. Table 1 compares the runs.

==============================  ===========  ===========  ===========
Figure                          Run 5        Run 6        Run 7
==============================  ===========  ===========  ===========
Gate clones                     none         965          1,337
Insertion, latest sink          567 ps       534 ps       345.8 ps
Skew over all sinks             180 ps       142 ps       59.0 ps
Worst slew, pins over 80 ps     230 ps, 777  210 ps, 701  61.3 ps, 0
Hold WNS at FF after the tree   -3,186 ps    -157 ps      -39.1 ps
Cells added by the tree         --           --           2,318
==============================  ===========  ===========  ===========

Until run 7 the check estimated clock wires at the platform's average of
51 ohm/um while the flow built and timed the tree at M5's 19 ohm/um. The
check now uses the flow's estimate; with the old one, run 7's tree reads
414 ps and 14 pins over the slew limit. Only the routed parasitics, which
``make clock-check`` reads, settle the figures. Insertion has about 4 ps to
spare at SS.

Each gate's clock now arrives 13 to 41 ps ahead of its latest register,
which its enable path loses. Cloning multiplies each enable's fan-out (183
clones on the packer's K2 enable), which the repair after the tree buffers.
