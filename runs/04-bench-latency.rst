.. ----------------------------------------------------------------------------
.. 04-bench-latency.rst : latency failures of the first bench runs
.. ----------------------------------------------------------------------------

=========================================
Bench 1: latency and error-count failures
=========================================

The first bench, written from the interface specification, failed two ways.

Latency. Counted from the arrival of a line's latest record, every line of
the sustained workload came 15 to 19 cycles after it against a bound of 14.
Arrival and retirement both run at two records a cycle at full input rate,
so a backlog left by one late record never drains, and no design meets a
bound counted from arrival. The interface now counts from E(s), the edge at
which record s could retire if the store retired two a cycle in order, and
requires at most one record a cycle for each bank. Counted so, lines still
came 15 to 16 cycles after E(s)::

   BENCH FAIL workload ... buffer 0 line at 75fc0cf7c0 presented at edge 1508,
   15 cycles after E = 1493 of its last record seq 83 (taken at edge 1492)

A probe showed primitive assembly and the packer never holding retirement
back. The cause is the bank choice: the record of the retire pointer wins
only once it is exactly rp or rp+1, and otherwise round-robin over ports
writes records far ahead first (bank 1 wrote 77, 87, 89, 81, 93 and 91
before 83, five cycles late). A choice of the offer nearest to rp, with the
pointer's record still first, puts every line of every run at 11 cycles in a
trial copy of the RTL, and was taken in commit 0dbe926.

Error counts. ERRORS counted OVERFLOW once per buffer and cycle, which an
observer at the ports cannot predict, since it depends on how vertices pair
up in a cycle. The interface now counts STRIDE and OVERFLOW once per pair of
list vertex and buffer, and WINDOW and DUPLICATE once per dropped record;
the RTL was changed to match (commit after 0c3079a), and the errors run
passes.

Table 1 gives the runs before and after.

====================  ==========  =================  ===================
Run                   Bench 1     After error fix    Nearest choice
====================  ==========  =================  ===================
workload              FAIL (19)   FAIL (16)          PASS (11, 1.000)
lines, seed 3         FAIL        FAIL (latency 15)  PASS
errors, seed 5        FAIL        PASS               PASS
reset_ring, seed 8    FAIL (15)   FAIL (15)          PASS
other six             PASS        PASS               PASS
====================  ==========  =================  ===================

Figures in parentheses are the worst latency in cycles after E(s) (after
arrival for bench 1) and the lines a cycle; ``bash tests/bench.sh`` at each
commit.
