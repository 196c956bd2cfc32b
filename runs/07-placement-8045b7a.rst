.. ----------------------------------------------------------------------------
.. 07-placement-8045b7a.rst : placement after the bank choice and packer rework
.. ----------------------------------------------------------------------------

========================================================
Run 8: placement after the bank choice and packer rework
========================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Commit 8045b7a changed the two units that led run 4's timing and size. It
went through ``make place`` in a clean folder with four threads.

The bank choice no longer sees the retire pointer or the ingress round trip
in its cycle. Every record is written to a slot of its port buffer at W1,
and the choice, made from each bank's own copies of the slots, their
sequence numbers and a pointer one cycle old, is registered as a one-hot
take for the ports and a second copy for the data select. The write
register is loaded from the chosen slot at W2, one edge later than before,
so the bench's worst latency went from 11 to 12 cycles against its bound of
14. The ingress window check judges against the old pointer, which is
conservative because a slot is returned later than it is retired.

The packer's K2 register held 4,096 bits of dwords already rotated for
every vertex and buffer. It now holds the raw dwords and the rotate selects,
and K3 rotates. Wide registers are stored inverted, since the kit's flops
only have QN, which removes an inverter a bit.

Table 1 compares the run with run 4.

===============================  ============  ============
Figure                           Run 4         Run 8
===============================  ============  ============
Cells after synthesis            169,427       156,465
Logic cells (no buffers, ties)   152,661       140,526
Flops                            36,566        33,662
Core (um)                        203.1x304.6   197.6x296.5
WNS after global placement       -1,993 ps     -644 ps
WNS after detailed placement     -660 ps       -86.4 ps
TNS after detailed placement     -856 ns       -28.6 ns
Hold WNS at FF                   -9.4 ps       -9.1 ps
===============================  ============  ============

The worst paths are now wire. The store write's ``take_select`` register
reaches its 448-bit data select through 16 repeaters, about 790 ps::

   take_select[9]/QN         87 ps
   16 BUFx3..BUFx12f        791 ps
   AO22, AO221, OR4         149 ps   write_data[427]/D, slack -86.4 ps

The packer's holding lines, ``k1_rotate``, ``k1_index`` and the K1 write
pointers follow within 6 ps. Placed timing is 39 ps short of the plan's
entry bar of -47 ps. A run of the same store write RTL on the older packer
reached -41 ps, so placement alone moves these paths by about 40 ps.
