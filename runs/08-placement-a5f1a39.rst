.. ----------------------------------------------------------------------------
.. 08-placement-a5f1a39.rst : placement that meets the entry bar
.. ----------------------------------------------------------------------------

=============================================
Run 10: placement that meets the entry bar
=============================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 8 left the packer's line data, primitive assembly's output and the
packer's K1 pointers within 6 ps of each other at about -85 ps, all of
them a decision followed by a long wire in one cycle. Commit a5f1a39 split
each of them, and ``make place`` ran it in a clean folder with four threads.

Primitive assembly now holds every arriving record for a cycle in its
queue (8 entries, so that the ready loop still keeps two records a cycle),
which takes the descriptor check out of the selection. Descriptors have
their own output register beside the packer's pointer logic. The packer
registers at K3 a select for every dword slot and merges at K4, so the
select no longer crosses the packer band in the cycle that decides it, and
its stride checks pick one of the pointer outcomes computed ahead. The line
queue writes its macros one edge after the push and reads a line pushed
at the previous edge from a bypass register. Table 1 compares the runs.

===============================  ============  ============
Figure                           Run 8         Run 10
===============================  ============  ============
Cells after synthesis            156,465       158,187
Logic cells (no buffers, ties)   140,526       142,007
Flops                            33,662        36,274
Core (um)                        197.6x296.5   199.9x299.7
Die (um)                         199.8x299.7   202.0x302.9
WNS after global placement       -644 ps       -736 ps
WNS after detailed placement     -86.4 ps      -2.2 ps
TNS after detailed placement     -28.6 ns      -3.0 ps
Hold WNS at FF, before repair    -9.1 ps       -9.5 ps
Pins over the slew limit         several       0
Bench latency (cycles)           12            13
===============================  ============  ============

Four endpoints miss, by 2.2 ps at most: a bit of the store write data
register, two of the AXI W slice and one ``take_slot`` bit. The worst is
still the take select's wire to the data select::

   take_select[19]/QN        65 ps
   19 repeaters             717 ps
   AO22, OR4                 88 ps   write_data[328]/D, slack -2.2 ps

The cost is latency. With W2, P2 and K4 the worst line takes 14 cycles
from ingress to the line queue, against the requirement's 12, when four
buffers finish a line at the same edge (specification, section 5). The
bench's worst line takes 13 cycles to ``axi_wvalid`` against its bound of
14. The four-state check first failed on this RTL: a slot valid of
primitive assembly, written as a chain of ifs, became unknown in Icarus
from queue entries that had never been written, although every arm was
gated by a reset valid. An equivalent form (proved equal by Yosys) passes.
Mutants are 29 of 30; the survivor, ``u_packer.group_full[11]`` stuck at 1,
costs one packer stall and has no test yet.
