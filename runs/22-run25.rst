.. ----------------------------------------------------------------------------
.. 22-run25.rst : run 25, pointer wrap mend and hold of both modes
.. ----------------------------------------------------------------------------

==================================================
Run 25: pointer wrap mend and hold of both modes
==================================================

Run 25 is the first layout of the RTL of commit 7a713a2, whose packer judges
the size check of each list vertex against the wrapped pointer of the vertex
before it, with the flow of commit c7d1104, which repairs hold with scan
enable and scan mode released and the reset pins' hold paths timed, and
reports setup and hold of both modes. It ran from a clean build folder on
twelve threads a stage (`make grt_repair2 XFB_THREADS=12`) on a new machine
(15 cores, 47 GB) in the session of 2026-12-28.

Table 1 gives each stage from its own timing report (setup at SS, hold at
FF and SS). The shift mode reads the shift constraints with scan enable
released, so that the registers behind the clock gates are timed.

.. list-table:: Table 1. Run 25 by stage
   :header-rows: 1

   * - Stage
     - Setup, func (WNS, TNS)
     - Hold FF / SS, func
     - Hold FF / SS, shift
     - Other
   * - synthesis
     - --
     - --
     - --
     - 162,286 cells, 36,319 flops (4.7 min)
   * - detailed placement
     - -4.6 ps, -16.0 ps
     - -6.1 / +11.2 ps
     - -6.1 / +11.2 ps
     - ideal clocks
   * - repair after the tree
     - -31.4 ps, -1.92 ns
     - +0.6 / +26.2 ps
     - +0.6 / +26.2 ps
     - 4,580 slew buffers, 12,840 hold buffers (run 22: 13,224)
   * - global route
     - -185.3 ps, -6.00 ns
     - +0.7 / +19.4 ps
     - +0.7 / +19.4 ps
     - 2,564,355 um, no overflow
   * - first repair on the global route
     - -57.0 ps, -1.56 ns
     - -5.4 / +20.2 ps
     - -5.4 / +20.2 ps
     - 644 hold buffers, 2,580,334 um
   * - second repair on the global route
     - -46.9 ps, -98.8 ps
     - +3.4 / +24.0 ps
     - +3.4 / +24.0 ps
     - 240 hold buffers, 2,587,114 um

Run 22 ended its second repair at -142.8 ps and 0.28 ns of TNS with hold
+3.2 ps in the functional mode alone, on eight threads. The stages took
3 h 38 min from synthesis to the second repair (09:34 to 13:54).

Not run: the detailed route, the ECO on the routed database, fill, GDS,
views, B0's ECO and count, and the whole sign-off of both steppings. The
shift mode's hold figures are the flow's, not the sign-off's.
