.. ----------------------------------------------------------------------------
.. 09-tree-route.rst : clock tree, its repair and global routing
.. ----------------------------------------------------------------------------

===================================================
Runs 9 and 11: clock tree, repair and global route
===================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 9 took run 8's placement (commit 8045b7a) and run 11 took run 10's
(commit a5f1a39) through the tree of run 7 (``make cts``), its repair
(``make cts_repair``: electrical repair, 100 iterations of setup repair and
hold repair with a 10 ps margin at FF) and global routing. Figures are at
SS for setup and FF for hold with placement parasitics and propagated
clocks; the own clock check ran on each tree before its repair. Table 1
gives them.

==================================  ============  ============
Figure                              Run 9         Run 11
==================================  ============  ============
Gate clones, leaf buffers           1,323, 248    1,328, 258
Cells added by the tree             2,321         2,348
Insertion at SS, own check          351.8 ps      351.6 ps
Skew at SS, own check               63.1 ps       58.5 ps
Worst clock slew at SS              62.7 ps       64.1 ps
Insertion and skew at FF            --            244.1, 43.5 ps
Setup WNS after the tree's repair   -111.1 ps     -102.2 ps
Setup TNS after the tree's repair   -22.4 ns      -9.8 ns
Hold WNS at FF after repair         +7.1 ps       -21.1 ps
Hold buffers                        13,257        11,592
SLVT share, own check               --            17.95%
Hold buffer area, own check         --            2.79%
==================================  ============  ============

The tree misses its insertion limit by under 2 ps at SS with placement
parasitics; the routed parasitics decide. Setup after the tree is led by
the enables of cloned clock gates: ``u_packer.u_k1_icg`` and the skid
gates' clones miss their gating check by about 100 ps, because a clone's
clock arrives 13 to 41 ps ahead of its registers, the gate's setup time at
SS is large, and the enable now fans out to dozens of clones. Registering
those enables a cycle earlier in the RTL, or giving the clones useful skew,
is the next step. In run 11 hold repair stopped at -21.1 ps on scan inputs
of the ingress slots and on ingress input registers (RSZ-0064); most hold
buffers sit on scan paths between neighbouring flops, which shift mode
uses at the same tree.

Global routing (``make global_route``: pin access, then the router with 30
congestion iterations and a 0.45 capacity adjustment on M2 to M7) did not
finish and was stopped. On run 9 the first pass left overflow, and the
extra iterations ran at one every two to three minutes. Pin access alone
took 10 to 25 minutes with several runs sharing the machine. A trial with
an adjustment of 0.30 on run 11's tree also needed extra iterations, so the
overflow does not come from the adjustment alone. The design stands at 61%
of the core after the tree and its 11,592 hold buffers, against 48% at the
floorplan; a lower floorplan utilization or fewer hold buffers is the next
thing to judge at global route, before any detailed route.
