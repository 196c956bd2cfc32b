.. ----------------------------------------------------------------------------
.. 11-gate-enables.rst : clock-gate enables from registers, runs 14 and 15
.. ----------------------------------------------------------------------------

=============================================
Runs 14 and 15: density 0.70 and gate enables
=============================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 14 placed the RTL of commit a5f1a39 with the flow of commit 5b1b756
(density 0.70) and took it through the tree and its repair (``make
global_route``, eight threads). It placed at -2.0 ps of setup and -9.3 ps of
hold. After the tree and its repair setup was -202.7 ps (TNS -16.5 ns), led
by ``u_packer.u_k1_icg``, and hold -32.1 ps after 11,868 hold buffers. The
denser placement did not help the gate enables, which confirmed that the
cause lies in the RTL (review case 21).

Run 15 took the RTL of commit c94f771 through the same stages with the flow
of commit 25c4efa (density 0.60, four threads), so that its figures compare
with run 13. The enables of the failing gates now come from registers
through a few gates, or the gate is gone where the specification does not
require it. Table 1 gives the worst slack of each gate's clones in ps, at
placement and after the tree and its repair, from the same STA script on
both runs.

.. list-table:: Table 1. Worst enable slack of each gate (ps)
   :header-rows: 1

   * - Gate
     - Run 13 placed
     - Run 15 placed
     - Run 13 tree
     - Run 15 tree
     - Change
   * - ``u_prim_asm.u_output_icg``
     - 378
     - 573 to 607
     - -146.7
     - +279 to +480
     - split into a data and a descriptor gate per slot, opened on a
       registered window state and ``pk_ready``
   * - ``u_packer.g_skid[0/1].u_icg``
     - 68 / 79
     - 481
     - -120.9 / -118.4
     - +194 / +167
     - opened for any input that could be pushed, without the K1 load
       decision
   * - ``g_ingress[3]`` slot gates
     - 225 to 267
     - 450
     - -85 to -20
     - +43 to +93
     - opened on beat 1 and a registered lowest free slot, without the
       sequence and credit checks
   * - ``g_store_write[0/1].u_write_gate``
     - 514 / 535
     - 788 / 784
     - -8.4 / +19.3
     - +429 / +402
     - opened on a flop of any port's offer
   * - ``u_packer.g_wp[0..3].u_wp_icg``
     - 2 to 6
     - no gate
     - -73 to -83
     - no gate
     - pointers kept before and after the cycle's vertices, picked by a
       flop of the K1 load decision
   * - ``u_packer.u_k1_icg``
     - 63
     - 148
     - -128.6
     - -53.8
     - unchanged
   * - ``u_packer.u_k2_icg``
     - 134
     - 161
     - -90.2
     - -27.6
     - unchanged

Setup after the tree went from -146.7 ps (TNS -21.5 ns) to -53.8 ps (TNS
-1.5 ns). The K1 and K2 gates still miss. Their enables depend on the K3
step decision of the same cycle, about 17 gate levels that arrive near
700 ps at placement, and making them early means registering that decision
with one more K2 entry, which changes the packer's ready loop. The other
misses left are data paths at ``u_axi_wr.w_data_q`` (-26.5 ps) and
``k2_group_*`` (-24.5 ps). A gate's slack fell by up to 580 ps from
placement to the tree in run 13, so placed slack alone does not show
whether an enable survives the tree.

Run 15 placed at -3.2 ps of setup (TNS -3.7 ps) with 158,614 cells and
36,393 flops. Hold after the tree's repair was -55.7 ps at the south
port's ``in_data`` input registers, against -18.5 ps in run 13. Those
registers did not change, and the tree's arrival there decides the miss,
which stays open. The new RTL was compared with the previous one in a
lockstep simulation of all twelve bench runs outside the repository, with
no difference at the ports in 190,000 compared cycles.

Run 14's global route took its 30 extra iterations and stopped with 102 of
overflow, at most 3 on any edge, against 72 and at most 5 in run 13. The
denser placement shortened the routed wire from 2,768,683 um to 2,624,240 um
and the usage from 47.0% to 44.0%, but did not clear the last overflow::

   M2             1300117        593015           45.61%             1 /  0 / 11
   M3             1960472       1226575           62.57%             0 /  1 /  7
   M4             1493432        613744           41.10%             1 /  0 / 20
   M5             1512884        742538           49.08%             0 /  1 /  7
   M6             1051731        254507           24.20%             1 /  0 / 56
   M7             1127261        288138           25.56%             0 /  1 /  1
   Total          8445897       3718517           44.03%             3 /  3 / 102
   [ERROR GRT-0116] Global routing finished with congestion.

Most of it is on M6, the only east-west layer over the macros. Neither
run's global route reached zero, so detailed routing was not started.
