.. ----------------------------------------------------------------------------
.. 10-macro-gaps.rst : congestion at the macro columns and the gaps between them
.. ----------------------------------------------------------------------------

=========================================================
Runs 12 and 13: congestion at the macros, gaps in columns
=========================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 12 rebuilt run 10's placement of commit a5f1a39 on a new machine
(``make place`` and ``make global_route``, eight threads) and gave the same
placed figures: setup WNS -2.2 ps and TNS -3.0 ps at SS, hold -9.5 ps at FF.
Its tree and repair ended at -93.4 ps of setup (TNS -7.8 ns) and -21.1 ps of
hold after 11,600 hold buffers. The global route was stopped in its extra
iterations, as in run 11.

The placed database was then routed globally on its own, without the tree,
for its congestion map. With no capacity adjustment the router finished
without overflow in under five minutes. With the platform's adjustment of
0.25 and two extra iterations it left 9,478 of overflow. Table 1 shows where.
Over a macro only M6 runs east and west, since the register files block M1
to M4 and M5 and M7 run north and south. The overflowing nets were ingress
records, store write data and store read data crossing the store's column
pair, and line data and queue read data crossing the queue's pair::

   srcs: net:g_ingress\[0\].u_ingress.arrival_data\[396\] ...
         net:g_store_write\[1\].u_store_write.write_data\[233\] ...
   comment: capacity:6 usage:7 overflow:1
   bbox = (39.9000, 149.3400) - (40.4700, 149.9100) on Layer -

Run 13 (commit 25c4efa) spaces the macros of each column, 41.04 um apart in
the store and 43.2 um in the line queue, which leaves gaps of 7.4 um and
15.2 um. The gaps give the crossing routes M2 and M4 as well as M6. The same
trial on run 13's placement left 4,342.

.. list-table:: Table 1. Overflow of the placed block at an adjustment of 0.25, two extra iterations
   :header-rows: 1

   * - Zone
     - Run 12 (no gaps)
     - Run 13 (gaps)
   * - Store pair, x under 55 um
     - 3,513
     - 208
   * - Queue pair and the packer's east end, x from 135 to 180 um
     - 4,762
     - 3,392
   * - Rest of the core
     - 1,203
     - 742
   * - Total
     - 9,478
     - 4,342

Run 13 placed at -4.7 ps of setup (TNS -17.2 ps) and -9.2 ps of hold, within
the entry bar. The global-route stage now uses the platform's adjustment of
0.25 in place of 0.45, at which run 11's extra iterations took two to three
minutes each without ending.

After run 13's tree the enables of cloned clock gates lead setup. The
repair left -146.7 ps (TNS -21.5 ns) against run 12's -93.4 ps. On the
worst path the enable of ``u_prim_asm.u_output_icg`` reaches its thirtieth
clone through a chain of 25 two-input buffers that repair laid along the
enable's Steiner tree, 540 ps in all::

   _240001_/Y (AOI21x1_ASAP7_75t_SL)                        714.9
   wire21646/Y (BUFx2_ASAP7_75t_SL)                          742.1
   ...
   load_slew21623/Y (BUFx2_ASAP7_75t_SL)                    1256.9
   u_prim_asm.u_output_icg.u_cell_clone30/ENA               1257.6
   library setup time                                        -69.6
   slack (VIOLATED)                                         -146.7

A trial on run 13's placement built each gate's enable as a tree of
BUFx4f buffers, at most six loads within 40 um a buffer, before the tree
(1,517 buffers for 1,252 clones). After the same repair it read -145.5 ps,
now led by ``u_packer.u_k1_icg``, so the chain was not the cause: the
enables are late because they come from deep logic (the packer's step
decision, the primitive assembly's emission and the ingress slot checks),
and a gate's clock pin sees its clock about 60 ps before its registers do
and asks 68 ps of setup at SS. The trial was not kept. Registering those
enables a cycle ahead in the RTL remains the fix.

Run 13's global route (``make global_route``, eight threads, 117 minutes
for the tree, its repair and the route on a shared machine) took its 30
extra iterations and stopped with 72 of overflow, at most 5 on any edge,
63 of it in 61 tiles: 3 at the store, 32 at the queue and the packer's
east end, 28 elsewhere. The stage therefore failed before its repairs::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1299216        651604           50.15%             1 /  0 / 11
   M3             1960472       1337746           68.24%             0 /  1 /  2
   M4             1493432        629161           42.13%             1 /  0 / 19
   M5             1512884        786732           52.00%             1 /  1 /  3
   M6             1051731        263912           25.09%             2 /  0 / 33
   M7             1127261        297653           26.40%             0 /  1 /  4
   Total          8444996       3966808           46.97%             5 /  3 / 72
   [ERROR GRT-0116] Global routing finished with congestion.

The design stood at 61% of the core after the tree, 11,815 hold buffers
and repair. Detailed routing was not started, since the overflow is not
zero and setup after the tree misses by 146.7 ps.

Placement density was then tried on run 13's floorplan, each placement
with four threads and the same two-iteration trial at 0.25. Table 2 gives
the result. A 0.60 run with four threads repeated run 13 exactly. The
placer raised 0.50 to 0.55, the uniform density of this core, which
spread the packer and lengthened its wires. At 0.70, the plan's ceiling for
the packer, the overflow fell by 43% and placed setup improved, so the flow
now places at 0.70 (run 14).

.. list-table:: Table 2. Placement density on run 13's floorplan
   :header-rows: 1

   * - Density
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Store
     - Queue and packer east
     - Rest
     - Total overflow
   * - 0.55 (0.50 asked)
     - -32.9
     - -678.4
     - 250
     - 5,824
     - 4,309
     - 10,383
   * - 0.60 (run 13)
     - -4.7
     - -17.2
     - 208
     - 3,392
     - 742
     - 4,342
   * - 0.70
     - -2.0
     - -2.0
     - 206
     - 1,792
     - 495
     - 2,493
