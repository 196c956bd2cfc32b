.. ----------------------------------------------------------------------------
.. spec.rst : specification of Forsythia-XFB
.. ----------------------------------------------------------------------------

=============================
Forsythia-XFB specification
=============================

1 Design
========

Forsythia-XFB is the transform-feedback vertex reorderer of a tile-based
mobile GPU. The ten shader cores return vertex records over four ingress
ports in any order, each record tagged with a 9-bit sequence number. The
block writes every record into a two-bank reorder store at its sequence
number, retires records in sequence order at up to two a cycle, unrolls
strips and fans into list order, packs the captured dwords into four
per-buffer 64-byte lines by offset and stride, and writes finished lines to
the L2 through a 512-bit AXI4 write master. Configuration arrives over a
daisy-chained register ring on its own 100 MHz clock.

The block is hardened flat, as one level, in ASAP7. It holds 22 SRAM macros
and about 161,000 standard cells (section 11), and its core clock ``clk``
runs at 937.5 ps (1.0667 GHz, an eighth of the LPDDR5X-8533 transfer rate)
at SS, 0.63 V, 100 C. Ports, records, credits, lines, registers and errors as seen from
outside are specified in *Forsythia-XFB interface*, and this document refers
to it by section rather than repeating it.

2 Units
=======

Table 1 lists the units. Each is one module in its own file. Macros, clock
gates and synchronizers are instantiated only through the wrappers
``xfb_sram_128x64``, ``xfb_sram_64x64``, ``xfb_icg``, ``xfb_sync`` and
``xfb_reset_sync``.

===================  =====  ================================================================
Unit                 Count  Function
===================  =====  ================================================================
``xfb_ingress``      4      input register, beat-0 register, record buffer of
                            ``INGRESS_DEPTH`` records held as one queue for each bank,
                            beat-order and credit checks, ingress credit count
``xfb_store_write``  2      one a bank (``seq[0]``), window and duplicate checks on
                            arrival, the bank's view of the port buffers, choice among
                            its complete records, write enable and row registers
``xfb_store``        1      2 banks of 7 ``fakeregfile_128x64``, one record a row at row
                            ``seq[7:1]``, bank swap of the read data
``xfb_retire``       1      valid bitmap of 256 flops, retire pointer ``rp``, read rows,
                            store credit count
``xfb_prim_asm``     1      queue of 4 x ``RETIRE_WIDTH`` records, topology state, two
                            history vertices, up to ``RETIRE_WIDTH`` list vertices a cycle
``xfb_packer``       1      input skid, buffer address and checks, dword alignment, one
                            assembly line and one holding line for each buffer, flush
``xfb_line_queue``   1      8 ``fakeregfile_64x64`` holding 64 lines, line descriptor FIFO
                            in flops (line address, dword mask, buffer), read bypass
``xfb_axi_wr``       1      AW slice of 2 entries, W slice of 3, outstanding count, B check
``xfb_ring_node``    1      ``ring_clk`` domain, frame decode and forwarding, request
                            handshake into the ``clk`` domain
``xfb_regs``         1      configuration, status and counters
===================  =====  ================================================================

Table 2 lists the macros. Both types are 1R1W register files with read data
218 ps after ``rclk`` and 50 ps of setup and hold. Their only timing view is
typical, which sign-off derates by 10% at every corner, so every figure that
rests on it is an estimate. All macro pins lie on M4 along one vertical
edge, and the obstructions cover M1 to M4, so signal routes cross the macros
on M5 to M7. The kit's behavioural models have the wrong ports and the
project supplies its own. Write masks are tied high.

=============  ======================  =====  ====================================  ============
Use            Macro                   Count  Organisation                          Size (um)
=============  ======================  =====  ====================================  ============
Reorder store  ``fakeregfile_128x64``  14     2 banks of 7, 128 rows of 448 bits    8.36 x 33.60
Line queue     ``fakeregfile_64x64``   8      64 lines of 512 bits                  8.36 x 28.00
=============  ======================  =====  ====================================  ============

The macros take 5,805 um2. Macro i of a bank holds record bits 64i+63:64i,
so macros 0 to 3 hold dwords 0 to 7, macros 4 and 5 dwords 8 to 11, and
macro 6 the descriptor. Macro i of the line queue holds dwords 2i and 2i+1
of a line.

3 Pipeline
==========

3.1 Stages
----------

Table 3 gives the uncontended path of a record, in edges of ``clk`` counted
from the edge at which its input register takes beat 1.

====  =====  ==================================================================
Edge  Stage  Action
====  =====  ==================================================================
0     I1     input register takes beat 1, window and duplicate checks, bank request
1     W1     bank choice registered as ``take_slot`` with the write enable and row,
             record written to its port slot with its descriptor check
2     W2     macro write from the slot, valid bit set, slot cleared, the record's
             credit freed
3     R1     retire advances ``rp``, macros take the rows of ``rp`` and ``rp+1``
4     P1     records written into the primitive assembly queue from the macro
             outputs
5     P2     primitive assembly emits list vertices
6     K1     write pointers, size and stride checks, dword indices
7     K2     pieces of each buffer grouped by line, group addresses, dword rotation,
             free K2 entry loaded
8     K3     line decisions and slot selects, a finished line moves to its holding line
9     K4/Q1  dwords rotated and merged into the lines, oldest holding line pushed
10           line data written into the line queue macros, AW slice loaded
11           W slice loaded from the macros or the read bypass, ``axi_wvalid`` high
====  =====  ==================================================================

Records and descriptors have the layout of *Forsythia-XFB interface*,
section 2. A record is stored as {beat 1, beat 0}, except that descriptor
bit 49 (record bit 433) holds the result of the descriptor check (section
3.4).

3.2 Store write
---------------

Each bank chooses at W1 among the complete records of its parity, both those
waiting in the four port buffers and those in the input registers, which is
a choice among 24 records at a depth of 5. The bank's record of ``rp`` or
``rp+1`` is urgent, except in a buffer slot that is flagged for a drop. A
port offers its urgent record if it holds one, and otherwise its oldest
buffered record of that parity, and the record in its input register only
after every buffered record of that parity. Across the ports, an urgent
buffered record wins over an urgent record in an input register, and among
either kind the lowest port wins. Otherwise a record to be dropped goes
first, and then the offer nearest to ``rp``, so the bank writes records in
about the order in which retire needs them. Offers in the window differ by
less than 256, so bit 8 of their 9-bit difference orders them without
``rp``. The plan's round-robin across ports was replaced, because at two
records a cycle it wrote records far ahead of the pointer first and left
retirement waiting (run record *Bench 1*).

The duplicate check of a record in its input register finishes too late for
the order across ports, so a late copy of the urgent record is urgent there
as well. It cannot displace its original, because the original is already
buffered with its checks done when a later copy arrives, and of two copies
that arrive in one cycle the one on the lower port is the original (see
below). A copy that has been buffered carries its drop flag and is not
urgent. Without this order a stream of copies on lower ports could keep the
urgent record out of its bank for any number of cycles (section 14).

Every record is written to a slot of its port buffer at W1, also one that is
chosen at once, and the choice is registered as a one-hot ``take_slot`` for
each port. At W2 the bank writes the record from that slot straight into its
seven macros and sets its valid bit, and the port clears the slot and frees
its credit at the same edge. Each bank keeps its own copy of what the choice
reads from the buffers: the slots that hold its records not yet taken, their
sequence numbers, drop flags and arrival order, and a flag for the record of
``rp`` or ``rp+1``. It also copies each port's sequence number at beat 0, so
the only late input to the choice is a beat-1 valid that leaves out the
sequence compare. A record that then fails that compare is never written,
and a bank that chose it writes nothing. The choice knows the pointer one
cycle late for an arrival (see below) and two cycles late for a buffered
record, so bank contention can delay the record that retire is waiting for
by up to two cycles after the pointer reaches it, whatever copies of it or
of other records arrive meanwhile.

One registered term decides whether the taken record is stored. The bank
loads it at W1 beside ``take_slot``, together with the record's row
(``seq[7:1]``), and both drive the write enable and row of all seven macros
of the bank and the set of the row's valid bit at W2. The term is high when
the bank took a record at W1 and that record is not to be dropped. A record
in an input register qualifies when it passed the beat-1 sequence compare,
the credit check of its beat 0, the window check and the duplicate check. A
buffered record qualifies when its slot carries no drop flag. The compare is
made in the I1 cycle, and a port names a slot for a record
(``arrival_slot``) only when the record passes it, so the term and
``take_slot`` both carry the result. The write data is selected at W2 from
the 20 port slots by a second copy of the take (``take_select``), which
moves data only. A record that is never delivered, or that is dropped, is
therefore neither written nor marked valid, and a dropped record whose row
holds a stored record leaves that record intact.

A port can free two credits in one cycle, one in each bank, so each port
counts its freed credits. ``crd_ing[p]`` pulses at most once a cycle, when
the count is not zero or a take arrives in that cycle.

The window and duplicate checks judge a record at its I1 edge, against
``rp`` as it stood before that edge. A sequence number is sent only after
``crd_slot`` has returned its slot, at least two edges before its I1 edge, so
every record in the window of ``rp`` is also in the window of the older
pointer. A late copy whose original retires at the copy's I1 edge is
dropped as a duplicate rather than as outside the window.

Each bank keeps a table of 128 rows, one a store row, holding bit 8 of the
sequence number last accepted into the row. A record in the window whose bit
8 equals its row's entry is a copy of a record that is still buffered,
taken by its bank or stored, and of two copies that arrive in one cycle the
one on the higher port is the copy. The first copy to arrive is thus kept.
Checking the valid bit alone is not enough, because a copy one cycle behind
its original would reach the store before the original's valid bit is set. A
record that fails a check still takes its turn in the bank choice, which
then writes nothing, and its credit is freed at W2 as for any other record.
The errors and their outcomes are those of *Forsythia-XFB interface*,
section 7.

A copy is told apart from the next record of its slot only while ``rp`` is
at most 256 past its original. After that its sequence number is in the
window again, and a copy that arrives before the record 512 later is
written and retired in its place. That record is then dropped as a
duplicate, or outside the window once the copy has retired, and a copy that
retires before the allocator has issued its number returns a slot that the
allocator does not hold. Senders must therefore not deliver such a copy
(*Forsythia-XFB interface*, section 7). The block holds a record for a few
tens of cycles at most while ``rp`` moves up to two a cycle, so only a copy
delayed upstream can reach the limit.

3.3 Retire
----------

The retire loop closes in one cycle. From ``rp``, the valid bitmap and the
registered ``pa_ready`` of primitive assembly, retire decides an advance of 0
to ``RETIRE_WIDTH`` records. The macros take their read rows from ``rp``
itself (rows of ``rp`` and ``rp+1``, which always lie in different banks),
and the advance is registered beside the read as ``read_advance``. A record
is thus read at the edge that ends the cycle in which it retires, one edge
after its write, and the read address fan-out stays out of the loop.

The read data is used straight from the macro outputs in the cycle after
the read. Bit 0 of ``rp`` is registered at the read edge beside
``read_advance`` and swaps the two banks' outputs, so that slot 0 carries
the older record. The swap must follow the parity of the pointer that gave
the rows, because ``rp`` itself may already have moved on. ``read_advance``
marks which of the two records retired, and nothing uses the read data
where it is clear.

A row read at the edge of its own write returns the old data. That data is
discarded, because the valid bit was still clear when the advance was
decided. Valid bits of retired slots clear and those of written slots set
at the same edge. A simulation assertion checks that every store write sets
a valid bit that was clear and that no retirement clears at that edge. Each
retired record returns one store slot on ``crd_slot`` through a count
register, at most two a cycle, so ``crd_slot`` shows a retirement one edge
after R1.

3.4 Primitive assembly and packer
---------------------------------

Primitive assembly follows *Forsythia-XFB interface*, section 4.2. It holds
retired records in a queue of 4 x ``RETIRE_WIDTH`` records (section 4.3) and
emits up to ``RETIRE_WIDTH`` list vertices a cycle. Every record is written
into the queue from the store's macro outputs at P1 and read from the queue
at P2. A strip or fan emits more list vertices than it takes in, and
``pa_ready`` then falls to slow retirement.

The descriptor check is made at the ingress port in the cycle that ends at
W1, from the beat 1 held in the input register, and its result is written
into the port slot with the record. It replaces descriptor bit 49, which the
interface ignores, so the store carries it to primitive assembly at no cost.
The check stays off the bank choice, and at P1 the bit is only copied into
the entry as the record's kept flag. A record with an invalid descriptor still
takes its queue entry, and the emission logic skips it, so it starts no
strip. Its DESCRIPTOR event is registered at P1 from ``read_advance`` and
the stored bit. The entry clock gates and the count of arriving records
follow ``read_advance`` and the queue pointers alone, so they come from
registers as section 6.1 requires. Bits 63:49 of a descriptor never leave
primitive assembly, because the packer takes descriptor bits 43:0 only, so
the replaced bit cannot reach the L2.

The packer computes buffer addresses as in *Forsythia-XFB interface*,
section 4.3, and finishes and orders lines by the rules of section 4.4 of
that document. Each buffer has an assembly line and a holding line. A line
finishes when its 16th dword is written, when the next dword of its buffer
falls in another line, or at the end of a draw. A finished line moves to
its holding line, and the buffer goes on filling its assembly line. Holding
lines enter the line queue one a cycle while ``queue_room`` is high, oldest
first, and lines loaded at the same edge enter in ascending buffer order.

K3 decides each step from the line masks and registers a select for every
dword slot, and K4 moves the dwords one edge later. The lines span the
whole packer band, and a select decided and used in one cycle cannot reach
every bit in time. The line data therefore reaches the line queue one cycle
after its descriptor, and the queue writes its macros one edge after the
push (section 4.4).

Lines can finish faster than one a cycle, for example with four buffers of
stride 16 and 2 dwords a vertex (every vertex finishes four lines), or with
14 dwords a cycle for one buffer and 4 for another. The packer therefore
obeys a holding-line rule. It takes the list vertices of one cycle in one
or more steps, and in each step every buffer finishes at most one line. A
step is taken only when every buffer that finishes a line in it has an
empty holding line, or one whose line enters the queue in the same cycle.
Otherwise no buffer takes the step and the vertices wait, so a line is
never overwritten or dropped. A waiting step means that some holding line
is occupied, so the queue still takes a line every cycle while
``queue_room`` is high. With four buffers of 2 dwords at a stride of 16 the
packer waits often and still writes one line a cycle. The wait backs up
through K2 and K1 into the packer's input skid (section 4.3).

K2 holds two entries, and K3 works on the older one. K1 passes its vertices
into K2 whenever an entry was free after the last edge, and takes new ones
on the same condition. Both loads, and the clock gates of the K1 register
and the K2 entries, are therefore decided from registers, and the K3 step
decision of a cycle drives only the entry count and the read pointers. Each
buffer's K3 logic reads the older entry through a select driven by its own
copy of the read pointer. The second entry adds about 1,700 flops and 6,700
cells to the packer, and keeps the gate enables of section 6.1 off the K3
decision.

3.5 Ready loops
---------------

Downstream of the store, every ready loop is sized for its whole length,
the macro read cycle included. Each boundary uses a registered ready with
enough entries, or an almost-full threshold, to cover the loop, and section
4 derives each size. No combinational ready path spans two units, and
``axi_awready`` and ``axi_wready`` drive only their own channel's slice.
Inside the packer, K1 moves on from a registered full flag of the K2
entries rather than from the K3 decision (section 3.4).

4 Buffer and queue sizes
========================

4.1 Ingress buffer
------------------

Each port's buffer of ``INGRESS_DEPTH`` records (B) must cover the credit
round trip at one beat a cycle, plus the backlog that builds when the
records waiting at the ports are unevenly split between the banks. Table 4
gives the round trip, counted from the W1 edge that frees a credit.

====  ===============================================================================
Edge  Event
====  ===============================================================================
0     bank choice registered as ``take_slot``
1     ``crd_ing[p]`` register pulses from the take or the freed count, slot cleared
2     sender samples the pulse
3     sender launches beat 0 of a new record
4     input register takes beat 0
5     input register takes beat 1 (I1)
6     earliest W1 of the new record
====  ===============================================================================

The loop is 6 edges long. A port that streams at one beat a cycle carries a
record every 2 cycles, so 3 credits cover the round trip alone. Loading the
credit register at the W1 edge itself shortens the loop to 5 edges, but puts
the count adder behind the bank choice on the W1 path, and that path has no
room left in its budget (section 9).

The backlog was sized with a cycle model of the ports, banks, retire and
both credit loops (``model/sizing``). It follows Table 3 from I1 to R1. A
record is taken at W1 by the bank choice of section 3.2, with its urgent
flags one and two cycles behind the pointer, and it holds its port slot
until W2, when its credit is freed. The model runs four seeds of 50,000
cycles after 2,000 cycles of warm-up, with the allocator dealing every group
of eight consecutive sequence numbers two to each port, in random order.
Table 5 gives the result.

===  ===========  =======================  =================================
B    Lines/cycle  Sender idle, no credit   Most records buffered, all ports
===  ===========  =======================  =================================
4    0.9852       1.48%                    5
5    1.0000       0                        5
6    1.0000       0                        5
===  ===========  =======================  =================================

``INGRESS_DEPTH`` is 5, the round trip's 3 records plus 2 of backlog. The
port buffers then hold 4 x 5 x 448 = 8,960 flops. The model also shows that
the record that ``rp`` waits for retires at most 3 cycles after the later of
its I1 edge and the pointer reaching it, at every depth, which is the
uncontended I1 to R1 path of Table 3. In these runs the late view of the
pointer in the bank choice never delayed that record further.

The rates of Table 5 hold only with this balanced dealing, which is the
condition that *Forsythia-XFB interface*, section 4.5 states for the
sustained rate. When every sequence number goes to a port drawn
independently, the port that runs ahead sends its whole share of the
256-slot window and then idles. About 2% of port cycles are lost in this
way, and the rate levels off at 0.979 to 0.980 lines a cycle from B = 11
on. This is a limit of the window and the port rate, not of the buffer.

4.2 Output slices
-----------------

The W slice is loaded from the line queue macros. A read is issued in a
cycle from the slice's registered occupancy, and its data reaches the slice
one edge later. With ``axi_wready`` high, the slice holds the beat being
presented, the line in the macro's read cycle and the line whose read is
being issued, so it needs 3 entries for one line a cycle. With 2 it issues
two reads in every three cycles.

The AW slice is loaded from the descriptor FIFO in flops, which has no read
cycle. It holds the address being presented and the one being loaded, so 2
entries sustain one address a cycle.

4.3 Primitive assembly queue and packer skid
--------------------------------------------

``pa_ready`` is a register. A record reaches primitive assembly two edges
after the ``pa_ready`` that let retire take it, one edge for the retire
decision and one for the macro read. When ``pa_ready`` is loaded, up to
``RETIRE_WIDTH`` records are on their way for the cycle granted at the
last edge, and as many again may come in the cycle that the new value
grants. A record also stays in the queue for at least the cycle after its
arrival, so at the full rate the queue holds the ``RETIRE_WIDTH`` records
that arrived at the last edge. Primitive assembly holds a queue of
4 x ``RETIRE_WIDTH`` records (8 at a width of 2) and loads its ready at
edge e as

   pa_ready(e) = count(e) + RETIRE_WIDTH x (pa_ready(e-1) + pa_ready(e-2) + 1) <= 4 x RETIRE_WIDTH

where count(e) is the number of records held after edge e. The records
granted by pa_ready(e-2) are already in count(e), so the formula reserves
room for one cycle of records more than the loop needs. It is kept because
the queue still keeps the ready high at the full rate, where count(e) is
``RETIRE_WIDTH`` and the sum is 4 x ``RETIRE_WIDTH``, so retirement runs at
``RETIRE_WIDTH`` records a cycle. The exact condition,
count(e) + ``RETIRE_WIDTH`` x (pa_ready(e-1) + 1), would need only
3 x ``RETIRE_WIDTH`` entries. Leaving out the pa_ready(e-1) term instead
overflows the queue, for example after a packer stall with 6 records held.
A simulation assertion checks in every cycle that the records held and
those arriving fit in the queue.

The packer's ready ``pk_ready`` closes a shorter loop into primitive
assembly. Its input skid holds two entries, each the list vertices of one
cycle, and

   pk_ready(e) = skid_count(e) + waiting(e) + pk_ready(e-1) <= 1

where waiting(e) is 1 when K1 holds vertices and both K2 entries are full
after edge e. With a single K2 entry those vertices would still be in the
skid, so the packer takes vertices, and finishes lines, in exactly the
cycles that it would with one entry (section 3.4). Only the K1 work of a
vertex, its write pointer update and its STRIDE and OVERFLOW events, can
take place earlier than with one entry, in the cycles while K3 waits.

4.4 Line queue
--------------

The queue holds 64 lines, the row count of the 64x64 macro, so eight macros
side by side give one 512-bit line a row. At one line a cycle it rides out
64 cycles (60 ns) of L2 back-pressure before the packer, and then the store,
must stop. ``queue_room`` is a register that the queue lowers while fewer
than two entries are free, which covers the push of the cycle in which it
falls. Holding lines enter the queue only while ``queue_room`` is high.

A line's data arrives one cycle after its descriptor, and the macros are
written at the edge after the push. A line can be read at that same edge,
when it is the only one in the queue, and a macro read at the edge of its
own write returns the old row. The queue then takes the line from a bypass
register loaded at that edge instead of the macro output.

4.5 Outstanding writes
----------------------

Up to 32 writes are outstanding, counted from the AW handshake to the B
handshake. At one write a cycle this sustains the full rate while the L2
returns each B response within 30 cycles (28 ns) of its address. A slower
L2, with a response time of T cycles, lowers the rate to 32 lines every
T + 2 cycles. The two cycles beyond T arise because the count reserves a
place when an address enters the AW slice, and a place freed at a B
handshake carries the next AW handshake two edges later.

5 Latency
=========

The latency bound of *Forsythia-XFB interface*, section 4.5, counts from
E(s), the edge at which record s could retire if the store retired two
records a cycle in order. Table 6 builds it from the stages of Table 3.

=========================================================  ======
Step                                                       Edges
=========================================================  ======
E(s) to the R1 edge of record s                            3
R1 to line queue push (Q1)                                 6
three more holding lines ahead of the line                 3
line queue push to ``axi_wvalid``                          2
Total                                                      14
=========================================================  ======

A line enters the line queue at its push, when its descriptor is written
into the descriptor FIFO. The push is not seen at the ports. With the L2
ready, ``axi_awvalid`` rises one edge and ``axi_wvalid`` two edges after
it, and a retirement shows on ``crd_slot`` one edge after R1.

The first three rows give 12 cycles from ingress to the line queue, which is
the requirement, and the total is the interface's bound of 14. This worst
case is a record whose list vertices finish a line in each of the four
buffers at the same edge, and it meets the bound with no slack. A line that
waits behind no other holding line takes 9 cycles to the queue and 11 to
``axi_wvalid``. Retire takes two records a cycle in order, and a record's
own path from I1 to R1 is 3 edges, so record s retires no later than E(s) +
3 while primitive assembly and the packer keep up and its bank takes it no
later than the edge after E(s). A bound counted from arrival alone cannot
hold at the full input rate. Arrival and retirement then both run at two
records a cycle, so the backlog that a late record leaves never drains, and
E(s) carries it forward.

The bench judges every full line of the list-topology phases against the
bound (section 12). The run ``lines`` also sends, on each port in turn, one
record that finishes a line in each of four buffers at one edge. It judges
all four lines against the bound and prints the largest figure, 14 edges
from E(s) to ``axi_wvalid`` for the last line, as
``FIGURE latency_worst_case_cycles``.

The requirement is missed when the list vertices of one cycle finish more
than four lines, which needs two lines in one buffer. For example, record
s-1 finishes a line of buffer 0 and half of the next, and record s finishes
that next line and a line in each of buffers 1 to 3, and both take their
last beats at the same edge. Both retire at E(s) + 3 and reach K3 together.
Buffer 0 then needs a second packer step, which does not wait, since buffer
0's first line enters the queue in the same cycle. The queue takes one line
a cycle, so the fifth line is pushed 4 cycles after the first, 13 cycles
after E(s), and is presented on the W channel at 15. Each further line
finished in that cycle adds one more. This case is a known miss of the
requirement. Meeting it needs a third edge out of every line's path.

The bound also assumes that each record is taken by its bank no later than
the edge after E(s). A record that waits in the bank choice (section 3.2),
behind a drop or behind a record of the same bank that its port buffered
earlier and that lies farther from ``rp``, adds its wait. The bound applies
to lines whose vertices pass the packer without a waiting step (section
3.4). The sustained workload of section 12 never makes the packer wait.

6 Clocks and resets
===================

6.1 Clocks
----------

Table 7 lists the clocks. They are asynchronous to each other, and no other
clock exists.

============  =================  ============  ========================
Clock         Functional period  Shift period  Domain
============  =================  ============  ========================
``clk``       937.5 ps           10 ns         every unit but the ring node
``ring_clk``  10 ns              10 ns         ``xfb_ring_node``
============  =================  ============  ========================

One tree serves ``clk`` from its north pin, built to at most 350 ps
insertion delay and 80 ps skew at SS, with no clock slew above 80 ps at any
corner. The 44 clock pins of the macros are attached to leaves of the
register tree after it is built, so that each macro and its registers see
one arrival. Clock gates are ICG cells behind ``xfb_icg``, with the test
enable driven by ``scan_en``. They gate each ingress port, the primitive
assembly queue entries, the history registers, each assembly line and the
descriptor FIFO. The tree clones each gate beside its registers, and a
clone's clock pin sees the clock about 60 ps before them, so the enables of
the ingress slots, the primitive assembly's queue entries and output, the
packer's input skid, its K1 register and its K2 entries come from registers
through a few gates. The K1 and K2 enables would otherwise wait for the K3
step decision of the same cycle, and the packer holds a second K2 entry to
avoid that (section 3.4). The queue entry enables follow ``read_advance``
and never the data on the macro outputs. Such a gate can open in
a cycle that loads nothing that is used (a record that fails its checks,
data without a vertex valid), and the valid bits beside the data mark it
unused. The store macros' write enables are the registered term of section
3.2, and the packer's write pointers have no gate.

6.2 Register crossing
---------------------

A ring access crosses into the ``clk`` domain as one four-phase request and
acknowledge handshake. The ring side holds ``ring_write``, ``ring_addr``
and ``ring_wdata`` stable while ``ring_req`` is high, and the clk side holds
``reg_rdata`` and ``reg_error`` stable while ``reg_ack`` is high. Each level
passes a two-flop ``xfb_sync``. Two further synchronizers carry each
domain's reset state to the other (``clk_rst`` into the ring domain and the
ring reset into the clk domain).

The held data has a ``set_max_delay`` of one ``clk`` period in both
directions, so that it settles before the synchronized level that qualifies
it leaves its second stage. Its hold checks are false paths, because the
data does not change while it can be sampled. An assertion checks that the
held data is stable while its request or acknowledge is high.

6.3 Each reset alone
--------------------

Every flop has a synchronous reset or none, since the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` enters the clk domain through
``xfb_reset_sync`` and ``ring_rst_n`` the ring domain through its own, and
each synchronized reset both asserts and releases two edges after its pin.
In ``scan_mode`` the synchronized reset follows the pin, so the tester
controls it.

The clk domain's reset clears the ingress registers and buffers, each
bank's ``take_slot`` and store write term (``write_valid`` and
``write_row``), the valid bitmap, ``rp`` and ``read_advance``, primitive
assembly, the packer's lines, the queue pointers and descriptor FIFO, the
AXI master and every register. The slot flags of the bank choice and
``take_select`` have no reset, because only valid slots are read and the
select moves data only. Macro contents are not reset. They are hidden by
the cleared valid bits and queue pointers, and the store's read data is
used only where ``read_advance`` is set, so no control output is unknown
after reset. The ring reset clears only the ring node. What each reset
alone does at the ports is given in *Forsythia-XFB interface*, section 8.

A record that a bank took in the cycle before the first edge of a reset is
still written into its macros at that edge, while its valid bit clears.
The row is hidden like any other, so this is harmless.

The L2 write port must be reset by ``rst_n`` as well. The AW and W channels
are independent, so an address that the L2 took before the reset would
otherwise pair with the first data beat after it.

6.4 Minimum reset lengths
-------------------------

Table 8 adds up what ``rst_n`` must cover, in ``clk`` cycles.

=================================================================  ======
Path                                                               Cycles
=================================================================  ======
assertion through ``xfb_reset_sync``, one cycle for the phase      3
three ``ring_clk`` rising edges after ``clk_rst`` rises            32
Block total                                                        35
margin for the L2 write port                                       29
Minimum                                                            64
=================================================================  ======

The ring node sees ``clk_rst`` at the third rising edge of ``ring_clk``
after it rises, since the first edge can miss it and the next two pass it
through the synchronizer. Three periods of 10 ns in the worst phase are 32
cycles. From then on the ring node answers with an error and abandons an
access in flight. The L2 write port takes the same pin, and with a two-flop
synchronizer of its own it is then at least 60 cycles in reset to discard
its write channels and pending responses. A ``ring_clk`` slower than
100 MHz is covered by the interface's second condition of three ``ring_clk``
edges.

``ring_rst_n`` needs 4 ``ring_clk`` cycles. Its synchronizer can lose the
first edge to the asynchronous phase and takes two more to assert, and every
ring flop clears at the fourth, at which ``ring_out_valid`` falls. The
synchronized ring reset is then high for at least three ``ring_clk``
periods, over 30 ``clk`` cycles, which is ample for the clk side to see it
through two flops and drop a request that had not completed.

Neither reset has to precede the other, and both together apply both
minimums. Both minimum lengths are those of *Forsythia-XFB interface*,
section 8.

6.5 Credit grant
----------------

The clk domain leaves reset at edge R, two edges after ``rst_n`` rises. The
credit counts are loaded at edge R+15 with ``INGRESS_DEPTH`` credits a port
and 256 store slots, and the outputs are high from edge R+16, as
*Forsythia-XFB interface*, section 3.4 specifies. A sender or the allocator
must therefore sample the credit outputs from edge R+17, two edges after the
counts are loaded, and it misses credits that the block does not repeat if
it starts later. The requirement that senders and the allocator leave reset
within 12 cycles of ``rst_n`` rising ends at R+10, which leaves them 6 edges
for their own synchronizers and for the skew of ``rst_n`` across the GPU.

A reset of the clk domain voids every credit. Senders and the allocator
must be reset with ``rst_n``, because a sender that kept its credits would
receive ``INGRESS_DEPTH`` more in the grant and overflow its buffer. Records
and slot credits in flight at the reset are lost.

7 Modes and scan
================

Table 9 gives the two modes.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ==================================
``func``   0            0              ``clk`` 937.5 ps, ``ring_clk`` 10 ns
``shift``  1            1              both 10 ns
=========  ===========  =============  ==================================

Every flop is a scan flop. Sixteen chains are stitched by location after
global placement. Chains 0 to 14 hold the clk domain and chain 15 the ring
domain, so no chain mixes clocks, and no chain ends on the first stage of a
synchronizer. The scan ports are present in the RTL with
``scan_out`` tied low until the flow stitches the chains. A scan shift
simulation runs through every chain.

8 Power
=======

The grid has M1 and M2 rails, M5 straps every 5.4 um, M6 straps every
10.8 um and M7 straps of 0.544 um every 10.8 um, all shared with signals,
and a mesh of 2 um straps on M8 (6.0 um pitch) and M9 (7.2 um pitch), which
carry no signals. The M9 straps are the block's supply pins. M5 straps
cross each macro at 1.08 um pitch, join its M4 supply pins and are stacked
up to M8. The stacks from M5 to M8 have at most seven rows of cuts, which
keeps their M6 pads within the 640 nm that the kit allows across M6. The
core M5 straps are offset so that a pair lies just inside the rail ends east
of the line-queue macros, where the drop of the earlier grid collected.

Static IR drop must stay within 3% of the supply on each rail at the
sustained workload's power, with 2.5 mW for each macro. The 22 macros give
55 mW. The logic was expected to add about as much, but the sign-off's
power analysis of run 17 gives 283 mW for the whole block at the workload's
activity, and the grid is sized for that figure. The drop is judged
at the typical corner, at the kit's nominal 0.7 V, so the limit is 21 mV.
The SS timing corner is characterized at 0.63 V, and the static drop is not
subtracted from it. The block is one level, so the whole 3% is its own, and
the GPU top's drop to the M9 pins is budgeted separately.

The sign-off's power of run 17 puts 185 of its 283 mW in the 22 register
files: each draws about 5.9 mW from its Liberty view, and the sign-off adds
the 2.5 mW above on top. An own estimate that reads the sign-off's instance
power table and the kit's sheet resistances gives run 17's sign-off figures
exactly (17.86% and 17.29%). On run 17's cells it reads this grid at 16.5 mV
(2.35%) on VDD and 17.6 mV (2.52%) on VSS; the sign-off has not yet read it
on a routed database.

9 Timing budget
===============

The budget is set at SS with 5% OCV and 30 ps setup uncertainty. At a port,
the time available is the period less the external delay and the
uncertainty. The budget leaves about 17 ps of it for the derate of a 350 ps
clock path, and at an input also the register's setup. Port budgets count
from the mean clock arrival at the port registers. Table 10 gives the
budget of each path.

============================================  ========  =========  ===========  ==============================================
Path                                          External  Available  Budget       Placement and condition
============================================  ========  =========  ===========  ==============================================
ingress pin to input register                 515 ps    392.5 ps   350 ps       register within 15 um of its pin, no logic
credit register to pin                        470 ps    437.5 ps   420 ps       register at the west edge
AXI ready and B inputs to their slice         375 ps    532.5 ps   490 ps       register at the east edge
AXI slice to output pin                       375 ps    532.5 ps   515 ps       register at the east edge
ring ports (``ring_clk``)                     4 ns      5.97 ns    5.9 ns       register near the north edge
macro read to primitive assembly queue (P1)             907.5 ps   240 ps read  swap, route and entry select in the rest
port slot to store write data pins (W2)                 907.5 ps   800 ps       20-way select, 50 ps setup and hold at every corner
write enable and row to macros and bitmap               907.5 ps   600 ps       from the registered write term, 50 ps setup and hold
``rp`` to the read rows of 14 macros                    907.5 ps   600 ps       before the macro's 50 ps setup
retire loop, ``rp`` to ``rp``                           907.5 ps   850 ps       one cycle by requirement
input register to bank choice register (W1)             907.5 ps   800 ps       includes the choice among buffered records
input register to port slot (W1)                        907.5 ps   600 ps       descriptor check on bit 433 only
packer stages K1 to K4                                  907.5 ps   800 ps each  routes over the macro columns on M5 to M7
============================================  ========  =========  ===========  ==============================================

The macro read figure is the 218 ps access time derated by 10%. It leaves
about 610 ps for the bank swap, the route over the macros to primitive
assembly and the entry select of its queue. The descriptor check is made
at ingress (section 3.4) to keep it off this path. In the synthesized
netlist without wires, the check on the macro outputs took the path to
726 ps from the clock, and without it the path reaches 365 ps. The check at
ingress reaches the port slot at 345 ps. The write data pins take their
data through the select from the port slots, so their hold buffers sit on a
setup path. The macro figures rest on its typical view and are
estimates.
Register-to-register paths keep about 55 ps for setup and the clock's
derate, and the 800 ps paths keep another 50 ps for their long routes. At
placement, timing at SS with scan flops, clock gates, OCV and uncertainty
must be within 47 ps (5% of the period) of closing before routing starts.

Hold is checked at SS and FF with 5 ps uncertainty. The transition limit
is 150 ps on data and 80 ps on clocks. SLVT cells are at most 28% of the
cells, LVT is unrestricted, and hold buffers take under 10% of the cell
area.

10 Floorplan
============

The outline is a rectangle 1.5 times as tall as it is wide, at 48% starting
utilization, and it is fixed at RTL freeze. Its core area is the synthesized
cell area plus the 5,805 um2 of macros, divided by 0.48. The RTL is frozen
at commit f91eb4d, whose synthesis gives 24,033.5 um2 of cells. Table 11
gives the outline that follows, which the flow now takes as fixed
(``core_size`` in its settings). Any later RTL change needs a reason from
a report, a review case or a failing test.

.. table:: Table 11. Outline at RTL freeze

   ========  ===============  ==============  ==============
   Outline   Width (um)       Height (um)     Area (um2)
   ========  ===============  ==============  ==============
   Core      203.580          305.370         62,167
   Die       205.740          308.610         63,493
   ========  ===============  ==============  ==============

The utilization at the floorplan was 48.00% at the freeze. The store change
of section 5 takes the synthesized cell area to 23,335.8 um2 (run 19), a
utilization of 46.87% in the same outline, which stays. Earlier RTL gave a core of
202.1 x 303.2 um (first synthesis, section 11) and 199.9 x 299.7 um (commit
a5f1a39).
Signals use M1 to M7, and M8 and M9 carry power.

The floorplan follows the data from west to east. Table 12 gives the width
budget at 202.1 um.

==========  ===============================================================  ==========
Band        Content                                                          Width (um)
==========  ===============================================================  ==========
Ingress     four port slices beside their pins, credit registers at the      20
            edge
Store       one facing column pair of seven with a 10 um channel, retire     26.7
            in the free height
Packer      primitive assembly, alignment, assembly and holding lines        122.7
Line queue  one facing column pair of four, descriptor FIFO and AW logic     26.7
            above and below it
AXI         AW, W and B registers beside their pins                          6
Total                                                                        202.1
==========  ===============================================================  ==========

A column pair is two macros of 8.36 um with a 10 um channel between them,
26.7 um in all. In the store, macros of the same index in the two banks face
each other across the channel, bank 0 mirrored with its pins east and bank 1
with its pins west, so that the same dwords of both records leave the
macros at the same height. A single pair of seven is 235.2 um of macros and
needs a core of at least 249 um, and the outline is 299.7 um tall, so the
store is one pair of seven, centred vertically. The macros of a column
stand 41.04 um apart in the store and 43.2 um apart in the line queue,
which leaves gaps of 7.4 um and 15.2 um between them. Over a macro only M6
runs east and west, and without the gaps the global router overflowed
where records, write data and read data cross the store pair and line
data crosses the queue pair. The gaps give those routes M2 and M4 as well. The
channel holds the pin escape, the hold buffers on write pins and the bank
swap of the read data, with a copy of its select for each macro pair. Write
and read data cross the column pair on M6 over the macros and on M2, M4 and
M6 in the gaps.

Retire fills the gaps and the free height of the store pair, and primitive
assembly the west end of the packer band, against bank 1's column, where the
read data leaves the store. The read data runs from the macro pins to the
queue entries without a register, so that route is part of the macro read
path of Table 10. The packer is placed at 70% local density or less. The
line queue pair (157.6 um tall with its gaps, 53% of the height) is centred
vertically, with the pins of its first column facing west toward the packer
and those of its second facing east toward the AXI band. The ring node and
registers sit at the north edge by the ring pins, and the test pins are on
the south edge, where the chains end.

Ingress pins run port 0 to port 3 from north to south, so each port's slice
sits beside its own pins. Macros stand in R0 or MY only, on the placement
grid, with no row shorter than 14 um beside them. Soft blockages keep cells
out of the channel mouths. The channels and the packer band keep whitespace
for the B0 ECO. The floorplan is judged at placement from the congestion map
and the worst paths, and changed there.

11 Sizing
=========

``RETIRE_WIDTH`` may be 1 or 2 and is 2. The vertex rate is the lesser of
``RETIRE_WIDTH`` and 16 over the captured dwords, so one line a cycle at 8
captured dwords needs two list vertices a cycle. With a width of 1 the
block would reach at most 0.75 lines a cycle even at 12 dwords. Two is also
the most that the store gives, since ``rp`` and ``rp+1`` are read from
different banks in one cycle. The width scales primitive assembly and the
packer, which hold more than half of the cells.

The first synthesis (``make synth`` at commit f3d7177, ``RETIRE_WIDTH`` =
2, ``INGRESS_DEPTH`` = 5) has 165,769 cells, of which 36,318 are
sequential, 23,177 inverters, 16,894 buffers and ties, and 89,380 other
logic. The cell area is 23,604.5 um2 beside 5,805.2 um2 of macros. The
planned size of about 50,000 cells is corrected to these figures. Sign-off
allows 150,000 logic cells, 1.5 times the specification's limit of 100,000
cells, with buffers and ties left out, and the block has 148,875.

Table 13 gives the cells of each unit in the first synthesis and the
structures that take them.

======================  ============  ===============================================================
Unit                    Cells         Main content
======================  ============  ===============================================================
Packer                  64,674        rotators and merges of the packing crossbar, four assembly
                                      and four holding lines of 512 bits
Primitive assembly      26,613        queue of six records and the selects of its window
Store write, 2 banks    12,231        choice among 24 records of 448 bits in each bank, write
                        + 11,982      register
Ingress, 4 ports        4 x 5,720     record buffers of 5 x 448 bits, input and beat-0 registers
Line queue              10,143        descriptor FIFO of 64 entries in flops
AXI master              7,904         W slice of 3 lines with their strobes
Retire                  4,202         valid bitmap, ``rp`` and its copies
Store                   3,784         read registers
Registers               3,044         configuration, status and counters
Ring node               444           frame registers
======================  ============  ===============================================================

The record buffers, the holding lines, the descriptor FIFO and the W slice
each serve the stated throughput or latency, and logic is neither added nor
removed to reach a size.

The store's write and read registers of Table 13 were later removed to meet
the latency requirement (section 5). Table 14 compares ``make synth``
before and after that change.

.. table:: Table 14. Synthesis before and after the store change

   ==============================  ===========  ===========
   Figure                          Before       After
   ==============================  ===========  ===========
   Cells                           165,597      160,988
   Flip-flops                      38,109       36,319
   Clock gates                     127          125
   Store write, 2 banks (cells)    13,111       11,697
                                   + 13,424     + 11,686
   Store (cells)                   3,784        2,002
   Retire (cells)                  3,871        4,198
   Cell area (um2)                 23,898.3     23,197.0
   ==============================  ===========  ===========

The change removes 1,790 flops and 4,609 cells. The descriptor check then
moved from primitive assembly to the ingress ports (section 3.4). That
takes about 320 cells out of primitive assembly and adds about 40 to each
port, and it is not included in the table.

12 Workload and measurement
===========================

The sustained workload is the one of *Forsythia-XFB interface*, section
4.5. List vertices carry 8 captured dwords for one buffer with a stride of
8, the four ports deliver a beat a cycle, and the L2 is always ready. The
allocator hands out up to two sequence numbers a cycle as store slots
return, and deals every group of eight consecutive numbers two to each port
in random order, so the return order is random while each port carries a
quarter of the load (section 4.1).

The testbench counts AW handshakes over a steady window that leaves out the
fill after reset and the drain at the end, divides by the cycles of the
window and prints ``FIGURE lines_per_cycle``. The limit is at least 0.98
lines a cycle. The same run gives the switching activity for the power and
IR drop analysis.

Latency is measured for every full line of the list-topology phases with
the L2 always ready. The reference model computes E(s) from the edges at
which the block took the last beat of each record. The testbench counts
from E(s) of the line's last record to the edge after which
``axi_wvalid`` is high for that line, asserts the bound of
*Forsythia-XFB interface*, section 4.5, and prints the largest value as
``FIGURE latency_cycles``.

13 B0 ECO
=========

The B0 stepping raises hold uncertainty to 10 ps and cuts the data
transition limit to 110 ps. B0 is a scripted ECO on the A0 routed database,
with RTL, macros, pins, power grid and clock tree frozen. Cells are added or
resized, at most 2% of instances are added or moved, setup still closes at
every corner, and the result is proved equivalent to the frozen RTL and
signed off again. The B0 configuration (``xfb_b0``) includes the same locked
limits and adds a ``[frozen]`` table, a clock uncertainty of 10 ps for hold
and 30 ps for setup, and an SDC transition limit of 110 ps.

About 1,700 macro input pins need 50 ps of hold at every corner, and 2% of
the instances is about 3,300 at the size of the first synthesis, so hold
alone could take half of the B0 budget. Three
measures are designed in. The channels and the packer band keep
whitespace, and the A0 hold buffers at macro pins are placed with room to
upsize, so that B0 resizes first and adds cells second. A trial B0 run on
the first routed A0 database counts the endpoints and nets that B0 must
touch. The A0 hold and slew repair margins are then set from that count,
each with its reason, while A0 is still signed off at 5 ps and 150 ps.
A0 is not repaired to the B0 figures outright, because A0 is delivered at
its own targets and B0 is the change between the two. The repairs before
routing aim at 110 ps of slew and 10 ps of hold margin, since they move no
routed wire. The repair on the routed database aims at A0's own limits with
5% and 5 ps, which cover the step from the flow's extraction to the
sign-off's, so that it stays a small ECO; B0 then takes the pins between
110 and 150 ps itself. A trial of B0's repair on a repaired global route
of the present RTL (run 20, estimated wires) added 2,409 cells against the
budget of 4,140; the count on a routed A0 database is still to come.

14 Protocol models
==================

The reorder and credit protocol is model-checked in Murphi with rumur at the
smallest sizes at which requests collide. The message-level model holds the
allocator, two senders, the credit wires, the port buffers, the store slots
and retire, with the reset release and one block reset in traffic. It may
write buffered records in any order, which covers every bank choice. The
cycle-level model fires one rule a ``clk`` edge through the stages I1 to W2,
R1 and P1 of Table 3. It holds the input registers, the port buffer entries,
each bank's view of them with arrival order, the row table, the pointer
copies, the take registers and the write term, the valid bitmap, the macro
rows, the macro outputs with the advance registered beside the read, and
both credit counts. Its bank choice must be that of
section 3.2, with urgent flags for arrivals against ``rp`` one edge old and
for buffered records against ``rp`` two edges old.

Both models check that a slot is written only when free and that every valid
slot holds a record of its own window, that records retire in order with
their own data, that every ingress credit and every store slot is held
exactly once, that no credit reaches a sender or the allocator in reset, and
that traffic drains with every credit returned and no deadlock. The cycle
model also checks that no row is read at the edge of its own write while its
data is marked valid, and that the record of ``rp`` or ``rp+1`` waits at most
two cycles behind other records of its bank. A cycle counts as a wait when
the bank's record of ``rp`` or ``rp+1`` is complete in a port buffer or an
input register, has passed the window and duplicate checks, and the bank
takes another record. Two cycles is the lag of the urgent flag of a buffered
record.

Each check was seen to fail on a deliberately broken variant. In the message
model these are the grant at reset release, a copy with no bound on its lag
and a block reset without the senders. In the cycle model they are the
duplicate check on the valid bit in place of the row table, the bank choice
without pointer priority, urgent flags one cycle later, the lowest urgent
port winning whether its record is buffered or arriving, urgent flags on
buffered records to be dropped, read rows taken from the next pointer, the
valid bit set at the take one edge before the macro write, a write enable
without the drop flag, the grant at reset release and a grant delay of 10. A
wait bound of one cycle also fails, so the bound of two is reached.

At its base size the cycle model has 2 ports at half a record a cycle.
Together they complete at most one record a cycle, so a bank never has more
than two complete records in one cycle and no record can wait twice,
whatever the choice. The wait bound is therefore checked in a contention
run with 3 ports, whose input registers take records straight from the
window whenever the port has room. This run leaves out the credit loops,
which allows every arrival order that they allow and more, and holds
``pa_ready`` high. With a window of 4 slots no later record of a bank can
wait in a buffer ahead of the pointer's record while its urgent flag is
stale, so the two lower ports send only late copies of the record of
``rp-1``, and these drops make the contention.

In run ``cycle_pointer_copy`` the two lower ports also send copies of
records already sent, so a copy of the record that retire waits for can
arrive on a lower port. Such a copy is urgent, because the copy check of an
arrival comes too late for the order across ports. Port 2 sends the window
in order. With ``pa_ready`` high, retire keeps up with that sender and each
of its records arrives already urgent, so neither broken choice below makes
it wait a third cycle. The run therefore lets ``pa_ready`` be low at one
edge. When that edge holds back the retirement of record 0, ``rp`` reaches 1
in the cycle before record 2 completes on port 2, and the arrival's urgent
flag still compares against ``rp`` 0. When the lowest urgent port wins,
buffered or arriving (run ``cycle_port_order``), record 2 waits behind a
late copy of record 0, still urgent against the old pointer, then behind a
late copy outside the window, and in the third cycle behind its own copy
arriving on port 1. The choice of section 3.2 puts every urgent buffered
record ahead of every urgent arrival and never flags a buffered record to be
dropped. The only buffered record of a bank that can then be urgent is the
one that retire waits for, and it wins once its flag has caught up with
``rp``, at most two cycles after ``rp`` reaches it. Both parts of the rule
are needed. When a buffered copy can be urgent (run ``cycle_drop_urgent``),
record 2 waits behind a buffered copy of record 0 and then behind a copy of
itself arriving on port 0. A second copy, sent on port 1 in the same cycle
while ``rp`` was still 0, waits in its buffer, and in the third cycle its
urgent flag wins over record 2.

``make model`` runs every configuration and the sizing model of section 4.1,
outside CI. A run passes only on "No error found", or, for a broken variant,
on its expected error, and a run that does not finish in 300 s fails. Broken
variants run on one thread, so each reports the same first error every time.
Table 15 gives the figures of one run of ``make model`` (15 min 53 s on two
threads, on a shared machine) and, for each broken variant, the error that
it reported.

==================  ===========================================  =========  ========  ===========================================
Run                 Size                                         States     Time (s)  Result
==================  ===========================================  =========  ========  ===========================================
message             2 ports, depth 2, 2 slots, seq modulo 4      479,584    11        no error, drain proved
message_grant       as message, grant at reset release           354        < 1       credit pulse to a sender in reset
message_late_copy   as message, no bound on a copy's lag         29,932     < 1       valid slot holds a record of another window
message_reset       as message, block reset without senders      15,021     < 1       an ingress credit held twice
cycle_copy          2 ports, depth 2, 4 slots, one copy          457,018    73        no error
cycle_drain         as cycle_copy without the copy               62,678     21        no error, drain proved
cycle_copy_drain    depth 1, 4 slots, one copy                   65,804     21        no error, drain proved
cycle_contention    3 ports, depth 2, 4 slots, two sending late  931,649    167       no error
                    copies, no credit loops
cycle_duplicate     valid bit in place of the row table          41,304     4         write to a slot that holds a record
cycle_priority      as cycle_contention, no pointer priority     3,145      < 1       pointer's record waits beyond the bound
cycle_wait_late     as cycle_contention, urgent flags one cycle  55,154     11        pointer's record waits beyond the bound
                    later
cycle_wait_one      as cycle_contention, bound of one cycle      31,114     6         pointer's record waits beyond the bound
cycle_read_next     read rows from the next pointer              26,564     1         read record is not the one written
cycle_valid_early   valid bit set at the take, one edge before   16,620     2         valid slot holds no record of its window
                    the macro write
cycle_write_drop    write enable without the drop flag           40,888     5         write to a slot that holds a record
cycle_grant         grant at reset release                       6,202      < 1       slot credit to the allocator in reset
cycle_grant_short   grant delay 10, releases up to 12            14,916     1         slot credit to the allocator in reset
cycle_pointer_copy  as cycle_contention, lower ports also send   958,897    233       no error
                    copies of records already sent, at most 4
                    copies, port 2 sends in order, pa_ready low
                    at one edge
cycle_port_order    as cycle_pointer_copy, lowest urgent port    94,533     33        pointer's record waits beyond the bound
                    wins, buffered or arriving
cycle_drop_urgent   as cycle_pointer_copy, buffered records to   120,017    42        pointer's record waits beyond the bound
                    be dropped can be urgent
==================  ===========================================  =========  ========  ===========================================

The specification takes these rules from the models. A sender or the
allocator must sample the credit outputs from the second edge after the
counts are loaded. In the cycle model, with releases up to 12 edges after
the block's reset, a grant delay of 11 passes and 10 fails, so the bound is
exact, and the model's delay of 16 keeps a margin of 5 (section 6.5 gives
the block's own figures). Senders and the allocator are reset with the
block (section 6.5). The duplicate check must catch a copy that arrives
before its original reaches the store, which the row table does and the
valid bit alone does not, and a copy is told apart only while ``rp`` is at
most 256 past its original (section 3.2).

The models carry no payload beyond a tag, no error flags or counters, no
beat-order errors and no ring, and they stop at P1. The message model has no
clock and no banks, and one block reset a run. The cycle model treats
``pa_ready`` as a free input except in the contention runs, which hold it
high, and the pointer-copy runs, which let it be low at one edge. Its base
runs have 2 rows a bank, and the contention runs have 3 ports without the
credit loops, so four ports at the full rate and records of one bank that
wait in a buffer far ahead of the pointer, which a window of 256 allows, are
not explored. The model assumes that a copy reaches its check before ``rp``
is a window past its original, the bound whose need the message model shows.
Larger message configurations (3 ports, or depth 3) found no error, and 4
slots did not finish in 10 minutes. A contention run with 6 slots, with or
without the credit loops, was stopped unfinished after 7 minutes. The
pointer-copy runs allow four copies a run, and port 2 sends the window in
order. With ``pa_ready`` low at up to two edges, ``cycle_pointer_copy``
found no error in 2,496,785 states (513 s on three threads). Out of order
with three copies and ``pa_ready`` high, it found no error in 5,282,561
states (617 s on three threads). With no limit on copies and the window out
of order, but copies of only the records of ``rp`` and ``rp+1``, it was
stopped unfinished after 39 minutes at 17.0 million states, with no error
found.

Each counterexample became a directed bench case. The ``errors`` run
replays those of ``cycle_port_order`` and ``cycle_drop_urgent`` against the
record of ``rp+1``. The first sends a copy of the pointer's record on port
1, one outside the window on port 0 and a copy of the next record on port
1. The second sends copies of the pointer's record on ports 0 and 1 in one
cycle, and copies of the next record on both ports two cycles later. The run
prints the longer of the two extra waits of that record's slot return as
``FIGURE copy_wait_cycles`` and fails when either exceeds the two cycles of
section 3.2. The RTL in which the lowest urgent port wins and buffered
records to be dropped are urgent waits 3 cycles in both cases, as the model
does, and fails the run. ``errors`` also sends two copies in one cycle and a
copy one cycle behind with ``rp`` at their number, a copy while its
original cannot yet retire, four records that complete in one bank at once
with the pointer's record on each port in turn, and a pointer that waits for
a lone record whose successor is already stored. ``reset_clk`` releases
senders and the allocator up to the 12-cycle limit, and the bench checks
the grant's timing after every reset.
``reset_clk``, ``reset_sweep`` and ``reset_random`` reset the block in
traffic with the senders and the allocator reset alongside. ``errors`` also
sends a copy after its original has retired and a record exactly 256 ahead
of ``rp``, but a copy arriving with ``rp`` exactly 256 past its original is
not yet covered. A port frees two slots at one edge in the contention run,
which has no credit count, and in the sizing model. This happens in about
5% of port cycles of ``workload``, where every credit is counted, and has no
directed case yet.
