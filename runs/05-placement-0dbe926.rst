.. ----------------------------------------------------------------------------
.. 05-placement-0dbe926.rst : placement with the nearest-pointer bank choice
.. ----------------------------------------------------------------------------

======================================================
Run 4: placement with the nearest-pointer bank choice
======================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Commit 0dbe926 replaced round-robin in the bank choice by the offer nearest
to the retire pointer, which brought every bench run to a pass, and carries
run 3's scan-enable repair. It went through ``make place`` in a clean folder
with four threads. Table 1 compares it with run 2.

===============================  ============  ============
Figure                           Run 2         Run 4
===============================  ============  ============
Cells after synthesis            170,128       169,427
Logic cells (no buffers, ties)   153,265       152,661
SLVT share of cells              21.0%         17.7%
Core (um)                        203.1x304.8   203.1x304.6
WNS after detailed placement     -480 ps       -660 ps
TNS after detailed placement     -605 ns       -856 ns
Hold WNS at FF                   -9.2 ps       -9.4 ps
Pins over the slew limit         thousands     11
===============================  ============  ============

The worst path now runs from ``u_retire.rp[5]`` to the store write data
register of bank 1: the twelve 9-bit subtractions that order the port
offers sit between the pointer compare and the 448-bit data select, on top
of the pointer's long wire. The choice needs its order computed a cycle
early from registered sequence numbers, which is the next RTL change. A
trial that registered the bank's takes and judged the window against the
previous pointer (without the nearest choice) moved TNS from -791 to -639 ns
but left WNS at -442 ps, because the arrival registers' round trip to the
choice then led; it was not committed.
