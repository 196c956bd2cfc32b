.. ----------------------------------------------------------------------------
.. design_review.rst : failing cases found in review and their fixes
.. ----------------------------------------------------------------------------

=============================
Forsythia-XFB design review
=============================

1 Result
========

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. The changed architecture was then
reviewed again. Table 1 lists every failing case found, the fix that the
design takes, and the testbench run (``+test=NAME``) or flow run that covers
it. Cases 1 to 10 come from the first review, cases 11 to 13 from the
second, and cases 14 to 21 were found after the RTL was written. Cases 22 to
27 come from two reviews of the latency change for case 20, each made from
the requirements, the specification and the proposed change alone, before
the RTL was written. Case 28 was found while a fix for case 23 was worked
out, and cases 29 to 31 come from a review of that proposed fix made from
the requirements, the specification and the proposed change alone. Cases
23, 25 and 28 to 31 are open. Cases 28 and 30 are measured in the bench on
the present RTL, cases 29 and 31 are worked by hand only. Sections cited are those of
*Forsythia-XFB specification* (spec) and *Forsythia-XFB interface*
(interface).

.. list-table:: Table 1. Failing cases
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The store is read at the next pointer. With ``rp`` waiting at 10 and
       record 10 written at edge 3, the read at edge 4 returns slots 11 and
       12. Read one cycle early instead, row 5 meets its own write at edge 3
       and returns old data. Every record is wrong.
     - high
     - The macros read the rows of ``rp`` and ``rp+1`` from the pointer
       register, and the advance is registered beside the read to mark the
       valid data at R2 (spec 3.3).
     - every bench run, first ``workload``; the cycle-level protocol model
   * - 2
     - Each bank takes only the head record of each port. With random return
       order all four heads share a parity a quarter of the time, so the
       other bank idles and writes reach 1.75 records and 0.875 lines a
       cycle.
     - high
     - Each port buffer holds one queue for each bank, and each bank chooses
       among all complete records of its parity. ``INGRESS_DEPTH`` covers
       the credit round trip and the imbalance backlog (spec 3.2 and 4.1).
     - ``workload``, lines per cycle with random return order; the ingress
       sizing model
   * - 3
     - A two-entry W slice behind the queue's macro read issues reads at two
       edges and then waits one, so it carries two thirds of a line a cycle.
       The store to primitive assembly boundary has the same loop.
     - high
     - A W slice of three entries, and a registered ready into primitive
       assembly with room for every record in flight, as sized in case 17
       (spec 4.2 and 4.3).
     - ``workload`` for the rate; ``topology``, a strip run with the L2
       always ready
   * - 4
     - With one assembly line a buffer, 2 dwords in each of four buffers at a
       stride of 2 dwords fill four lines at one edge. They enter the queue
       one a cycle while the next vertices wait, giving 0.67 lines a cycle,
       and the fourth line reaches the queue at edge 13.
     - high
     - A holding line for each buffer, drained one a cycle oldest first, and
       the bank request taken from the input register, so the worst case is
       9 + 3 = 12 edges (spec 3.4 and 5).
     - ``lines``, with four buffers of 2 dwords and with two of 4 dwords,
       measuring rate and latency
   * - 5
     - With ``rp`` at 6 and record 7 stored, records 6, 8, 10 and 12 complete
       on four ports at once, all in bank 0. Round-robin from port 1 writes
       record 6 last, at edge 6, and its line reaches the queue at edge 13.
     - high
     - A record whose sequence number is ``rp`` or ``rp+1`` wins its bank,
       and the offer nearest to ``rp`` decides the rest (spec 3.2).
     - ``errors``, four records in one bank with the pointer's record on
       each port in turn, under the latency assertion; the ingress sizing
       model
   * - 6
     - Senders leave reset holding their credits. The block's synchronizer
       releases at the second or third edge after ``rst_n`` rises, a sender
       sends beat 0 of record 0 at the second, and the beat is ignored.
       Record 0 is lost, ``rp`` never moves, and traffic stops after 256
       records.
     - high
     - Senders and the allocator leave reset with no credits, and the block
       grants ``INGRESS_DEPTH`` credits a port and 256 slots after its own
       reset (spec 6.5).
     - ``reset_clk`` and ``reset_random``, a record offered at the first
       edge that the grant allows; ``reset_sweep``
   * - 7
     - Two copies of one sequence number arrive in one cycle. The first is
       loaded at W1, and the second is checked a cycle later, while the
       valid bit is still clear, and passes. With ``rp`` at that number the
       bit is set and cleared at one edge, and the second copy can come out
       256 records later in place of the next record of that slot.
     - high
     - A record whose sequence number equals that in its bank's write
       register is also a duplicate (spec 3.2).
     - ``errors``, copies on two ports in one cycle and one cycle apart, with
       ``rp`` at their number
   * - 8
     - A ring write that arrives while ``rst_n`` is held is performed after
       the reset. A write that completes just before the reset raises an
       acknowledge that the reset clears one edge later, and the ring side
       catches the 1 to 2 ns pulse about one time in five, so the outcome is
       left to chance.
     - high
     - The clk domain's reset state is synchronized into the ring domain.
       The ring node then answers clk-domain accesses with an error and
       abandons one in flight, the clk side ignores a request until it has
       seen it low, and ``rst_n`` lasts over three ``ring_clk`` edges
       (spec 6.4).
     - ``reset_sweep``, ``rst_n`` alone in each cycle of a ring transfer and
       both resets together; ``reset_ring``, the ring reset in each cycle of
       a transfer
   * - 9
     - At a width of 139 um the bands (ingress 22, two store pairs with 14 um
       channels 61.4, queue pair 30.7, AXI 12) left 12.8 um for a packer that
       needs at least 30. The 139 x 208 um outline was also 49.5%
       utilization, and a single pair of seven macros needs 249 um of height.
     - high
     - Channels of 10 um, logic in the free height of the macro bands, the
       descriptor FIFO and AW logic above and below the queue pair, a 6 um
       AXI band, and a width budget recomputed from the first synthesis,
       which closes at 202.1 um (spec 10).
     - the floorplan check in CI; the placement congestion map
   * - 10
     - About 1,700 macro input pins are hold-fixed in A0 at 5 ps. If a third
       to two thirds of them lie within 5 ps of zero slack, B0 needs 500 to
       1,000 new or resized cells there, against a budget of 2% of about
       56,000 instances (1,100), before any transition fix.
     - medium
     - Whitespace in the channels and the packer band, A0 hold buffers at
       macro pins placed with room to upsize, resizing before adding, and A0
       repair margins set from a trial B0 run. A0 is not repaired to the B0
       figures outright, because it is signed off at its own targets
       (spec 13).
     - the trial B0 run; the change-budget script
   * - 11
     - Lines can finish faster than one a cycle. Four buffers of stride 16
       with 2 dwords each finish eight lines a cycle, and 14 dwords a cycle
       for one buffer with 4 for another finish 1.125. A buffer then
       finishes a line while its previous one still waits in the holding
       line, and the waiting line is overwritten.
     - high
     - The packer takes the vertices of a cycle in steps that finish at most
       one line a buffer, and a step waits until every holding line that it
       fills is empty or leaving (spec 3.4).
     - ``lines``, both cases, every dword checked against the reference model
   * - 12
     - A sender or the allocator leaves reset after the block has begun its
       grant. The credits and slots pulsed before it counted them are lost,
       so the port runs short of credits and the window shrinks for good.
     - high
     - The grant starts 16 edges after the block's reset ends, and senders
       and the allocator must leave reset within 12 cycles of ``rst_n``
       rising (interface 3.4, spec 6.5).
     - ``reset_clk``, senders and the allocator released at the 12-cycle
       limit; the grant's timing checked after every reset
   * - 13
     - ``rst_n`` falls after the L2 has taken an address whose data is still
       in the W slice. The reset clears the slice but not the L2, so the
       first W beat after the reset completes the old address with new data.
     - high
     - ``rst_n`` must also reset the L2 write port (interface 8.1), and the
       minimum length of ``rst_n`` includes that reset (spec 6.4).
     - ``reset_clk``, ``rst_n`` with writes half done on one channel;
       ``axi``
   * - 14
     - Latency counted from the arrival of a line's records cannot hold at
       the full input rate. Arrival and retirement both run at two records
       a cycle, so the backlog that a late record leaves never drains, and
       lines reach ``axi_wvalid`` 15 to 19 cycles after their last record
       arrives.
     - high
     - The bound of 14 cycles counts from E(s), the edge at which record s
       could retire if the store retired two records a cycle in order
       (interface 4.5, spec 5).
     - ``workload``, every full line against the bound
   * - 15
     - ERRORS counted OVERFLOW once for each buffer and cycle. How many list
       vertices share a cycle is internal, so the count cannot be predicted
       from the ports.
     - medium
     - STRIDE and OVERFLOW count once for each pair of list vertex and
       buffer (interface 7).
     - ``lines`` and ``errors``, ERRORS read against the reference model
   * - 16
     - A duplicate decided at the bank choice can keep the later copy. The
       first copy waits in its buffer while round-robin loads a later copy
       from another port, and the first is then dropped.
     - high
     - The first copy to arrive is kept. Window and duplicate checks judge a
       record when its beat 1 is taken (interface 7, spec 3.2).
     - ``errors``, copies in one cycle, one cycle apart and while the first
       cannot retire
   * - 17
     - Room for four records in primitive assembly beyond those it holds is
       too small. Records arrive three edges after the ready that granted
       them, so three retire decisions are unseen when the ready is loaded.
     - high
     - A queue of 3 x ``RETIRE_WIDTH`` records, with the ready formula of
       spec 4.3.
     - ``workload`` and ``topology``
   * - 18
     - Round-robin across ports writes records far ahead of the pointer first.
       At two records a cycle, seq 83 of the workload was written five
       cycles after it arrived, behind 77, 87, 89, 81, 93 and 91, and lines
       reached the W channel 15 to 16 cycles after E(s) against 14.
     - high
     - Past the pointer's own record, the offer nearest to ``rp`` wins its
       bank (spec 3.2). Every judged line now takes 11 cycles.
     - ``workload``, ``lines`` and ``reset_ring`` under the latency bound
   * - 19
     - The record of ``rp`` or ``rp+1`` can wait without bound. A late copy
       of a record counts as urgent in the bank choice, and the lowest
       urgent port wins, so copies arriving on lower ports keep the
       pointer's record out of its bank. The cycle-level model waits three
       cycles with copies of records 0 and 2 on ports 0 and 1, and seven
       under a bound of six.
     - medium
     - Across ports an urgent buffered record wins over an urgent record in
       an input register, and a buffered record flagged for a drop is never
       urgent (spec 3.2). A copy that arrives later finds its original
       buffered, and of two copies in one cycle the lower port's is the
       original, so only the two-cycle lag of the urgent flags remains.
       Traffic without copies is unchanged.
     - cycle model run ``cycle_pointer_copy``, with its bank choice as in
       spec 3.2; ``errors``, which prints a wait of 2 cycles (3 before) and
       does not judge it
   * - 20
     - When one record finishes a line in each of four buffers, the four
       lines enter the line queue one a cycle, and the last reaches it 14
       cycles after ingress against the requirement's 12 (spec 5, Table 6).
     - medium
     - Fixed in the RTL. The bank write register and the store's read
       registers are gone: the macros are written at W2 from the chosen
       slot, and primitive assembly loads the records from the macro outputs
       one edge after the read (spec 3.1 to 3.3). Every line moves two edges
       earlier, and the last of the four reaches the queue 12 cycles after
       E(s) and ``axi_wvalid`` at 14.
     - ``lines``, which judges the last of the four lines at 14 edges to
       ``axi_wvalid``, 12 to the queue and 2 from the queue to W; it failed
       at 16 on the RTL before the change
   * - 21
     - After the clock tree, enables of cloned clock gates miss their
       gating check by up to 147 ps at SS. A clone's clock pin sees the
       clock about 60 ps before its registers, the gate asks 68 ps of setup,
       and the enables of the primitive assembly's output, the packer's
       K1, K2, skid and write-pointer stages and the south port's slots come
       from deep logic.
     - high
     - Fixed in the RTL. The enables of the primitive assembly's output,
       the skid, the ingress slots and the bank write registers come from
       registers, and the write pointers have no gate (spec 6.1). The K1
       and K2 gates, which missed by 53.8 and 27.6 ps in run 15, waited for
       the K3 step decision of the same cycle. K2 now holds two entries and
       K1 moves on from a registered full flag, so those enables come from
       flops too (spec 3.4). The ready counts a K1 entry that waits behind
       two full entries as still in the skid, so vertices enter and lines
       leave in the same cycles as before (spec 4.3).
     - flow runs 13 and 15 (run records *Runs 12 and 13: congestion at the
       macros, gaps in columns* and *Runs 14 and 15: density 0.70 and gate
       enables*); ``topology``, ``lines`` and ``axi``, which fill both K2
       entries; the fix has not yet been through the clock tree
   * - 22
     - A front stage in the line queue that takes four finished lines at one
       edge only renames the holding lines. The four lines sit in the same
       registers for the same cycles, every port event is unchanged edge for
       edge, and a check that probes the queue's input passes only because
       the probe moves.
     - high
     - The front stage was dropped before any RTL was written. Two register
       stages were taken out of every line's path instead (case 20).
     - ``lines``, judged at the ports
   * - 23
     - Two records that retire in one cycle can finish five full lines
       without a waiting step, two of them in buffer 0. The queue takes one
       line a cycle, so the last reaches it 13 cycles after E(s) and
       ``axi_wvalid`` at 15 (17 before the change of case 20).
     - high
     - Open. A third edge out of every line's path, or a queue that takes
       two lines a cycle, is needed.
     - ``tests/latency_five.sh`` (the ``lines`` run with ``+five_lines``,
       outside the twelve sign-off runs), which fails at 15 against 14
   * - 24
     - Written straight from the chosen slot, a bank would also write a
       record that fails its late beat-1 sequence compare or is taken for a
       drop, and mark it valid, so a record never delivered would retire.
     - high
     - One registered write term, loaded at W1 beside ``take_slot``, holds
       every reason not to write and drives both the seven write enables of
       a bank and the valid-bit decode (spec 3.2).
     - ``errors`` and ``duplicates``; assertions that a write names one slot
       without a drop flag and never sets a valid bit already set
   * - 25
     - The bound has no slack left in the four-line case. A drop taken ahead
       of the pointer's record, or an earlier record of the same parity
       buffered on the same port, delays the record's bank write, and the
       last line then reaches the queue after 12 cycles.
     - medium
     - Open. The specification states the condition under which the bound
       holds (spec 5, interface 4.5).
     - not judged by a bench run
   * - 26
     - With the read registers gone, the descriptor check sits after the
       macro read on the path into primitive assembly's queue: 726 ps with
       no wires in the synthesized netlist, the worst path of the design.
     - medium
     - The check is made at ingress on beat 1 and carried with the record
       in a reserved descriptor bit, so primitive assembly only takes the
       stored bit (spec 3.4).
     - ``descriptors`` and ``errors``; static timing on the synthesized
       netlist
   * - 27
     - The cycle-level and sizing models held the removed registers, so
       their proofs covered a longer write.
     - medium
     - Both models follow the new stages, with broken variants for a valid
       bit set one edge before the write and for a dropped record written,
       which fail as they must (spec 14). Two older broken variants,
       ``cycle_port_order`` and ``cycle_drop_urgent``, stopped failing once
       retire kept up with the in-order sender. Their configuration now lets
       ``pa_ready`` fall at one edge, so the pointer lags its record, and
       both fail again.
     - ``make model``
   * - 28
     - A cycle of list vertices that finishes two lines in one buffer takes
       two packer steps and holds the next cycle's vertices at K3 for one
       edge, with no waiting step and ``pk_ready`` high. When that next
       cycle finishes five lines, the last reaches the queue 14 cycles
       after E(s) (16 edges to ``axi_wvalid``), and 16 cycles when the
       first cycle finishes four lines in one buffer. No fixed number of
       removed edges covers this, since the queue takes one line a cycle.
     - high
     - Open. Whether interface 4.5's condition, that no buffer finishes a
       line before its previous line has left, excludes this case is not
       settled. A proposed change (direct path from the store macros to
       primitive assembly, ``doc/proposals/latency-direct-path.patch``)
       takes one edge from every list line and meets case 23 at 12 cycles
       in the bench, leaving this case at 13 and 15. It states the bound
       with a line-rate condition and has not been reviewed, placed or
       merged.
     - ``make latency-lag`` (bench run ``lag``, listed miss): 14 cycles to
       the queue, 16 edges to ``axi_wvalid``
   * - 29
     - In the proposed direct path, an end-of-draw record retiring in slot 0
       beside a partner leaves the partner in the primitive assembly queue.
       At full input rate the queue then never empties, every later pair
       leaves at P2, and a later five-line case reaches the queue 13 cycles
       after E(s). A strip record or one cycle of ``pk_ready`` low does the
       same.
     - high
     - Open, in the proposal. Carry the flush per slot so that an end
       record does not stop the direct take, and state in interface 4.5
       which events put the block behind.
     - none yet (planned ``latency_lag_end``)
   * - 30
     - A packer step count above one holds the next cycle's vertices at K3,
       and at full input rate K3 never catches up. One buffer that finishes
       two lines every tenth cycle (0.2 lines a cycle) adds an edge of lag
       each time, which moves into primitive assembly and then into
       retirement, where E(s) does not count it. After about five such
       events a lone line misses the bound. This holds for the present RTL
       as well as the proposal, and the bench shows the miss after four.
     - high
     - Open. Two holding lines a buffer, so that two finished lines of one
       buffer take one step, or the lag stated as a known miss.
     - ``make latency-lag`` (listed miss): a lone line reaches the queue
       13 cycles after E(s) behind four such cycles and 19 behind ten, and
       ``pk_ready`` falls for one cycle at each
   * - 31
     - One cycle can finish six lines (three in one buffer, two of them not
       full, and one in each other buffer); with the waiting step that
       follows, the last full line reaches ``axi_wvalid`` 15 edges after
       E(s). The line-rate condition of the proposal also leaves E0
       undefined for lines that are not full, and its allowance of five is
       the pipeline's own slack rather than the requirement's.
     - medium
     - Open. Keep the requirement's bound as written, state the excluded
       cases with their figures, and take E0 from the record that finishes
       each line.
     - none yet (planned ``latency_six``, ``latency_stale``)
