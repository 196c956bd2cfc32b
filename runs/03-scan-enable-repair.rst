.. ----------------------------------------------------------------------------
.. 03-scan-enable-repair.rst : scan enable released for electrical repair
.. ----------------------------------------------------------------------------

=================================================
Run 3: scan enable released for electrical repair
=================================================

Hold figures that come from the flow's own reports are of the functional
mode alone, since the flow reported no other mode before commit c7d1104.

Run 1's electrical report after detailed placement::

   u_packer.g_line[3].asm_data_q[458]$_DFF_P_/SE  150.00 11129.26 -10979.26 (VIOLATED)

Each chain's scan enable drove about 2,400 flops through one buffer. The SDC
holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, so the timer
propagates no slew on their nets and ``repair_design`` leaves them alone.
The repair stage now releases the case analysis for ``repair_design`` and
sets it again afterwards.

The run restarted from run 1's stitched database (repair and detailed
placement, four threads, 8 minutes). Table 1 gives the result.

==================================  ==========  ==========
Figure                              Run 1       Run 3
==================================  ==========  ==========
Buffers inserted by repair_design   22,797      23,679
Worst slew (ps, limit 150)          11,129      327
Pins over the slew limit            thousands   13
WNS at SS after detailed placement  -430.9 ps   -431.5 ps
TNS                                 -791 ns     -787 ns
==================================  ==========  ==========

The remaining slew misses lie on the retire pointer's repeater chains and
the bank choice's data nets, the same paths that set the WNS.
