.. ----------------------------------------------------------------------------
.. 02-placement-75e6aa1.rst : placement of commit 75e6aa1
.. ----------------------------------------------------------------------------

==================================
Run 2: placement of commit 75e6aa1
==================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Commit 75e6aa1 went through ``make place`` in a clean folder with four
threads in 16 minutes. It carries the reworked primitive assembly and packer
(registered one-hot selects duplicated per chunk, the K3 line compare moved
to K2), which took those units from -374 and -518 ps to -39 and -152 ps in
their own placement runs.

Table 1 compares it with run 1.

===============================  ============  ============
Figure                           Run 1         Run 2
===============================  ============  ============
Cells after synthesis            165,769       170,128
Logic cells (no buffers, ties)   148,875       153,265
SLVT share of cells              20.0%         21.0%
Core (um)                        201.6x302.4   203.1x304.8
WNS after global placement       -1440 ps      -1503 ps
WNS after repair_design          -747 ps       -696 ps
WNS after detailed placement     -431 ps       -480 ps
TNS after detailed placement     -791 ns       -605 ns
Hold WNS at FF                   -9.0 ps       -9.2 ps
===============================  ============  ============

TNS fell by a quarter, but WNS is worse: the worst path is still the retire
pointer's long wire into the ingress window check, now from the ``ahead``
register (19 repeaters), which the rework did not touch. The packer and
primitive assembly no longer lead the path list.

The logic cells are now over the sign-off ceiling of 150,000 (1.5 times the
locked 100,000) by 2.2%, mostly from the duplicated select registers and
decision logic of the rework. This stands as an open item.
