.. ----------------------------------------------------------------------------
.. 16-rerun-k4-move.rst : runs 20 and 21 on the replacement machine
.. ----------------------------------------------------------------------------

=============================================
Runs 20 and 21 on the replacement machine
=============================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

1 Run 20, run 19 again
======================

The machine that held run 19 was replaced before its detailed route ended,
and its build folder was lost with it. Run 20 rebuilds run 19 from a clean
build folder with the same RTL (294f854), the same flow and eight threads.
Every figure it has reached equals run 19's, so the flow repeats exactly at
a fixed thread count (Table 1).

.. list-table:: Table 1. Run 19 and run 20 (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - synthesis
     - 162,059 cells, 36,319 flops
     - 162,059 cells, 36,319 flops
   * - detailed placement
     - -2.7 ps, -27.0 ps TNS, hold -4.4 ps
     - -2.7 ps, -27.0 ps TNS, hold -4.4 ps
   * - repair after the tree
     - -38.7 ps, -6.0 ns, hold -1.2 ps, 12,078 hold buffers
     - -38.7 ps, -6.0 ns, hold -1.2 ps, 12,078 hold buffers
   * - global route
     - -234.4 ps, -47.0 ns, hold -4.8 ps, 2,575,018 um, no overflow
     - -234.4 ps, -47.0 ns, hold -4.8 ps, 2,575,018 um, no overflow
   * - first repair on the global route
     - -116.7 ps, -1.6 ns, hold +2.3 ps
     - -116.7 ps, -1.6 ns, hold +2.3 ps

The replacement machine runs OpenROAD's stages about two and a half times
slower than the old one, while synthesis took the same ten minutes (Table
2, times from the databases' dates). Run 21 ran beside run 20 from the
tree repair on, each on eight threads, so part of the slowdown after that
point is shared cores.

.. list-table:: Table 2. Stage times in minutes
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - synthesis
     - 10
     - 10.4
   * - floorplan to scan swap
     - 1
     - 1.5
   * - global placement
     - 4.3
     - 8.0
   * - stitching, repair, detailed placement
     - 6.2
     - 15.5
   * - clock tree
     - 3.1
     - 8.1
   * - repair after the tree
     - 30.7
     - 72.1
   * - global route
     - 23.1
     - 57.8
   * - first repair on the global route
     - 63.4
     - 134.8

2 Run 21, K4 dword registers at their loads
===========================================

Run 19a had shown that the inverted K4 dword registers sit up the packer
beside their K2 sources while their loads lie in the line bits in the
south. Run 21 moves each of the 768 registers to the centre of its loads
after global placement (47.5 um on average), in ``global_place.tcl``, and
lets stitching and legalization place them. The flow is otherwise run 20's,
with the second repair pass sourcing the first and B0's constraints taken
out of A0's stage inputs, neither of which changes a command.

.. list-table:: Table 3. Run 20 and run 21 (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Run 20
     - Run 21
   * - detailed placement
     - -2.7 ps, -27.0 ps TNS
     - -2.7 ps, -25.6 ps TNS
   * - repair after the tree
     - -38.7 ps, -6.0 ns, 12,078 hold buffers
     - -37.2 ps, -2.5 ns, 13,224 hold buffers
   * - global route
     - -234.4 ps, -47.0 ns, hold -4.8 ps
     - -116.5 ps, -7.8 ns, hold -0.4 ps
   * - wire length, overflow
     - 2,575,018 um, none
     - 2,586,698 um, none
   * - first repair on the global route
     - -116.7 ps, -1.6 ns, hold +2.3 ps
     - running when the session's records were written (its setup repair
       started from -110.1 ps and 13.9 ns of endpoint TNS)

The move halves the worst slack at global route and cuts TNS by a factor
of six for 0.45% more wire. The worst paths of run 21 at global route still
end in the packer, at the line-3 hold and assembly registers and at the K4
pick. The tree repair added 1,146 more hold buffers than in run 20; the
cause was not analysed.

3 Hold after the tree
=====================

An own count on run 20's tree database before its repair (estimated wires,
FF, a 10 ps margin) found 2,243 endpoints below the margin: 1,183 scan
inputs (SI) with 17.4 ns of deficit, 927 data inputs with 31.6 ns, and the
rest at the register files' write ports. The repair reported 8,871
endpoints on its own netlist after the electrical repair and added 12,078
buffers. Scan inputs carry a third of the deficit, so reordering the
chains by tree leaf after the tree would not remove most of the hold
buffers; it was not tried.

4 Not done
==========

Neither run was routed in this session. The replacement machine's stage
times put the route at five to eight hours and the whole sign-off run at
about as long again, so neither fits in the session that started them.

Run 20's second repair and run 21's first repair were still running when
these records were written, and run 21 was set to go on to its second
repair and detailed routing on ten threads. Its databases are kept outside
the checkout's build folder, since run 20 held that folder; a later session
that finds them goes on from the last saved stage, since the flow of this
commit gives the same stamps.
