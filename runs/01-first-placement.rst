.. ----------------------------------------------------------------------------
.. 01-first-placement.rst : first full-size synthesis and placement
.. ----------------------------------------------------------------------------

==============================================
Run 1: first full-size synthesis and placement
==============================================

The whole RTL went through ``make place`` for the first time, from the
working tree of 17:52 (after commit 1509156, with primitive assembly
partly reworked). It settled the size and showed where timing is lost.

Synthesis gave 165,769 cells, 36,208 of them flops, and 23,451 um2 of cells
against the plan's estimate of 58,000 cells and 8,500 to 11,000 um2. The
packer alone took 64,674 cells. The specification's size section was
corrected to these figures, and the outline followed from them at 48%:
a core of 201.6 x 302.4 um. At that height the store fits as one facing
pair of seven macros, which the macro script chooses by itself.

Timing at SS went from -1440 ps after global placement to -747 ps after
``repair_design`` and -431 ps after ``repair_timing``, with a TNS of -791 ns.
The worst path, from the report ``detail_place.timing.txt``::

   Startpoint: u_retire.rp[7]$_SDFFE_PP0P_
   Endpoint: g_ingress[2].u_ingress.credit_count[2]$_SDFF_PP0_
   ... 16 wire and load_slew repeaters, about 600 ps ...
   -430.9   slack (VIOLATED)

About 600 ps of the 1.31 ns is repeaters on the retire pointer's way from
the middle of the die to the ingress ports at the west edge, where the
window check sits, and the same pointer drives the bank choice in the store
write units. The cause is the distance, not logic depth. The fix taken is in
the RTL: a registered copy of the pointer at each port and a two-level bank
choice (run 2 still has the old RTL).

The electrical report showed each chain's scan enable driving about 2,400
flops unbuffered (11.1 ns slew against 150 ps), because the scan enable is
a constant under case analysis and repair skips it. Run 3 tries the fix.

Not run: clock tree, routing, hold repair, the routed congestion map.
