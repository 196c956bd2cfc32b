.. ----------------------------------------------------------------------------
.. index.rst : table of flow and bench runs
.. ----------------------------------------------------------------------------

==================
Forsythia-XFB runs
==================

Table 1 lists the runs that decided something. Slack is at SS for setup and
FF for hold, with ideal clocks, 5% OCV and the specification's uncertainty;
overflow is the global placement estimate. No run has reached routing, so
there is no DRC count yet.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - working tree of 17:52, between 1509156 and 835afe0
     - detailed placement
     - -430.9
     - -791.1
     - -9.0
     - 1.0% of tiles
     - not routed
     - 28,604
     - ``01-first-placement.rst``
   * - 2
     - 75e6aa1
     - detailed placement
     - -479.9
     - -605.5
     - -9.2
     - not read
     - not routed
     - 35,404 with macros
     - ``02-placement-75e6aa1.rst``
   * - 3
     - run 1's stitched database, scan enable released for repair
     - detailed placement
     - -431.5
     - -787.1
     - -9.0
     - not read
     - not routed
     - 35,001 with macros
     - ``03-scan-enable-repair.rst``
   * - 4
     - 0dbe926
     - detailed placement
     - -659.9
     - -855.9
     - -9.4
     - not read
     - not routed
     - 35,491 with macros
     - ``05-placement-0dbe926.rst``
   * - bench 1
     - 0c3079a
     - RTL bench, ten runs
     - --
     - --
     - --
     - --
     - --
     - --
     - ``04-bench-latency.rst``
