.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of Forsythia-XFB
.. ----------------------------------------------------------------------------

==========================
Forsythia-XFB interface
==========================

Forsythia-XFB takes vertex records from four ingress ports in any order, puts
them back in sequence order, unrolls strips and fans into list order and
writes the captured dwords to four transform-feedback buffers in the L2 as
64-byte lines over a 512-bit AXI4 write master. This document gives what is
seen at the ports and registers, fully enough to verify the block from it.
All times are in cycles of ``clk`` unless stated otherwise. An edge is a
rising edge of ``clk``.

1 Ports
=======

Table 1 lists every port. Directions are those of the block.

============================  =====  ==========  ===========================================
Port                          Dir    Clock       Function
============================  =====  ==========  ===========================================
``clk``                       in     --          core clock, 937.5 ps
``rst_n``                     in     async       clk-domain reset, active low
``ring_clk``                  in     --          register ring clock, 10 ns
``ring_rst_n``                in     async       ring-domain reset, active low
``ing_valid[3:0]``            in     clk         beat valid, one bit a port
``ing_last[3:0]``             in     clk         beat is the record's second beat
``ing_seq[35:0]``             in     clk         sequence number, bits 9p+8:9p for port p
``ing_data[895:0]``           in     clk         beat data, bits 224p+223:224p for port p
``crd_ing[3:0]``              out    clk         one ingress credit returned to port p
``crd_slot[1:0]``             out    clk         store slots returned this cycle, 0 to 2
``axi_aw*``                   both   clk         AXI4 write address channel
``axi_w*``                    both   clk         AXI4 write data channel
``axi_b*``                    both   clk         AXI4 write response channel
``ring_in_valid``             in     ring_clk    ring word valid
``ring_in_data[15:0]``        in     ring_clk    ring word
``ring_out_valid``            out    ring_clk    ring word valid
``ring_out_data[15:0]``       out    ring_clk    ring word
``scan_en``                   in     --          scan shift enable, 0 in functional mode
``scan_mode``                 in     --          scan test mode, 0 in functional mode
``scan_in[15:0]``             in     clk         scan chain inputs (chain 15 on ``ring_clk``)
``scan_out[15:0]``            out    clk         scan chain outputs (chain 15 on ``ring_clk``)
============================  =====  ==========  ===========================================

The ring clock ``ring_clk`` may stop while no access is in flight and
``rst_n`` is high.

The AXI4 channel signals are those of Table 2.

=================  =====  =====  ==============================================
Signal             Dir    Bits   Value
=================  =====  =====  ==============================================
``axi_awvalid``    out    1
``axi_awready``    in     1
``axi_awaddr``     out    40     line address, bits 5:0 always 0
``axi_awid``       out    4      buffer number, 0 to 3
``axi_awlen``      out    8      always 0 (one beat)
``axi_awsize``     out    3      always 6 (64 bytes)
``axi_awburst``    out    2      always 1 (INCR)
``axi_wvalid``     out    1
``axi_wready``     in     1
``axi_wdata``      out    512    line data, dword i in bits 32i+31:32i
``axi_wstrb``      out    64     byte strobes, four for each written dword
``axi_wlast``      out    1      always 1
``axi_bvalid``     in     1
``axi_bready``     out    1
``axi_bid``        in     4      buffer number of the write
``axi_bresp``      in     2      0 (OKAY) or an error
=================  =====  =====  ==============================================

2 Records
=========

2.1 Beats
---------

A record is 448 bits and crosses its port in two beats of 224 bits, beat 0
first (``ing_last`` low) and beat 1 second (``ing_last`` high). Both beats
carry the record's sequence number on ``ing_seq``. The beats of one record
may be separated by idle cycles, but a port carries one record at a time:
beat 0 of the next record comes only after beat 1 of the last. A beat is
taken at every edge at which its ``ing_valid`` bit is high, and there is no
ready signal: credits (section 3) are the only flow control.

Table 3 gives the layout of the beats and of the record that they form.

==============  ==============  =============================================
Beat bits       Record bits     Content
==============  ==============  =============================================
0: 223:0        223:0           captured dwords 0 to 6, dword i in bits 32i+31:32i
1: 159:0        383:224         captured dwords 7 to 11
1: 223:160      447:384         descriptor
==============  ==============  =============================================

2.2 Descriptor
--------------

The 64-bit descriptor is laid out as in Table 4. Bits not listed are
ignored.

===========  ============  =====================================================
Bits         Field         Meaning
===========  ============  =====================================================
3:0          ``mask``      bit b set: the vertex is captured into buffer b
4b+7:4b+4    ``count_b``   dwords captured into buffer b, 0 to 12
6b+25:6b+20  ``offset_b``  dword offset of buffer b's dwords within its stride
46:44        ``topology``  0 point list, 1 line list, 2 triangle list, 3 line strip,
                           4 triangle strip, 5 triangle fan; 6 and 7 are invalid
47           ``restart``   the vertex starts a new strip or fan
48           ``end``       the vertex is the last of its draw
===========  ============  =====================================================

The captured dwords are handed to the buffers in ascending buffer order:
the lowest buffer whose ``mask`` bit is set takes dwords 0 to
``count_b`` - 1, the next one the following ``count`` dwords, and so on. A
descriptor is invalid when its topology is 6 or 7, or when the counts of the
buffers in ``mask`` add up to more than 12.

3 Credits and sequence numbers
==============================

3.1 Sequence numbers
--------------------

The sequence allocator upstream hands out sequence numbers in order, modulo
512. The block keeps a retire pointer ``rp`` (register RETIRE), which is 0
after reset. A record is in the window when (``seq`` - ``rp``) modulo 512 is
less than 256. The allocator may hold at most 256 sequence numbers beyond
``rp``, so every record that it sends is in the window, and a record outside
it is an error (section 7).

3.2 Store slots
---------------

Each edge at which ``crd_slot`` is nonzero returns that many store slots to
the allocator. The allocator may allocate one sequence number for each slot
it holds. The block returns one slot for each record that it retires, and a
return may be delayed but is never lost. At most two slots are returned in
one cycle.

3.3 Ingress credits
-------------------

Each ingress port has a buffer of ``INGRESS_DEPTH`` records (the
specification derives it; it is 5). A sender must hold a credit to start a
record, and the record's beat 0 uses it. Each edge at which ``crd_ing[p]``
is high returns one credit to port p. A beat 0 taken at an edge at which
``crd_ing[p]`` is high may use the credit of that edge. The block returns a
credit when the record leaves the port's buffer for the store, and also when
it drops a record that used a credit, so that credits are never lost.

3.4 Grant after reset
---------------------

Senders and the allocator leave reset holding no credits. The block's clk
domain leaves reset two edges after ``rst_n`` rises, at the output of its
reset synchronizer. Counting that edge as R, ``crd_ing[p]`` is high on
every port in the ``INGRESS_DEPTH`` cycles that follow edges R+16 to
R+15+``INGRESS_DEPTH``, and ``crd_slot`` is 2 in the 128 cycles that follow
edges R+16 to R+143, which returns 256 slots.
Senders and the allocator must leave reset, and take every credit pulse,
no later than 12 cycles after ``rst_n`` rises. A sender that is still in
reset when the grant starts misses credits and is not supported.

4 Vertex processing
===================

4.1 Retirement
--------------

Records are retired in sequence order, starting at sequence number 0 after
reset, at up to two a cycle. A record is retired only once it and every
record before it have arrived, so a missing sequence number stops
retirement until it arrives. Retirement also stops while primitive assembly
is full.

4.2 Primitive assembly
----------------------

Each retired record is a vertex. Primitive assembly turns the vertices of
each draw into list vertices in the order of Table 5, where i counts the
vertices of the current strip or fan from 0. A strip or fan starts at the
first vertex after reset, after a vertex with ``end`` set, at a vertex with
``restart`` set, and at a vertex whose topology differs from the one before
it.

=================  ================================================  ========
Topology           List vertices emitted by vertex i                 History
=================  ================================================  ========
point list         v(i)                                              none
line list          v(i)                                              none
triangle list      v(i)                                              none
line strip         nothing for i = 0; v(i-1), v(i) for i >= 1        v(i-1)
triangle strip     nothing for i < 2; v(i-2), v(i-1), v(i) for even
                   i; v(i-1), v(i-2), v(i) for odd i                 2 vertices
triangle fan       nothing for i < 2; v(0), v(i-1), v(i)             v(0), v(i-1)
=================  ================================================  ========

A list vertex is a copy of the record it comes from, descriptor included.
List topologies are passed through one vertex at a time: a draw that ends
in the middle of a line or triangle has its last vertices written as they
are. A vertex with an invalid descriptor is discarded before primitive
assembly sees it, sets STATUS.DESCRIPTOR and does not start a new strip.

4.3 Buffer addresses
--------------------

Each buffer b has a base address ``BASE_b`` (64-byte aligned), a size
``SIZE_b`` and a stride ``STRIDE_b`` in dwords, and a write pointer ``WP_b``
in dwords, all in registers (section 6). Each list vertex is processed for
every buffer b in its ``mask``, in list order:

1. If ``offset_b`` + ``count_b`` > ``STRIDE_b``, the vertex is not written
   to buffer b, STATUS.STRIDE is set and ``WP_b`` still advances by
   ``STRIDE_b``, modulo 2^24.
2. Otherwise, if ``WP_b`` + ``STRIDE_b`` > ``SIZE_b``, the vertex is not
   written to buffer b, ``WP_b`` is left as it is and STATUS.OVERFLOW bit b
   is set.
3. Otherwise its dword j (0 to ``count_b`` - 1) is written at byte address
   ``BASE_b`` + 4 (``WP_b`` + ``offset_b`` + j), and ``WP_b`` advances by
   ``STRIDE_b``.

Addresses wrap at 2^40. A buffer that is not in a vertex's ``mask`` is not
touched by that vertex.

4.4 Lines
---------

The dwords of each buffer are collected in 64-byte lines. A line is written
to the L2 as one AXI4 write when it is finished:

- when all 16 of its dwords have been written,
- when a later dword of the same buffer falls in another line,
- or at the end of a draw, after the dwords of the list vertices that the
  vertex with ``end`` set produced.

A line carries only the dwords written into it since it was last written,
and ``axi_wstrb`` has the four strobes of each of those dwords set. A line
that received no dword is not written. Within one buffer, lines are written
in the order in which they finish, which is ascending address order, except
that a line flushed at the end of a draw may be written again by the next
draw with other dwords. The order of lines of different buffers is free.

4.5 Throughput and latency
--------------------------

With ``RETIRE_WIDTH`` = 2, the block sustains one line a cycle when the
list vertices have 8 captured dwords in one buffer with a stride of 8, the
four ports deliver a beat a cycle and the L2 is always ready. The figure
also needs each port to carry a quarter of the records over a short span:
the allocator deals every group of eight consecutive sequence numbers two
to each port, in random order. When each sequence number goes to a port
drawn alone, the port that runs ahead exhausts its share of the 256-slot
window and the rate falls below 0.98 lines a cycle, to about 0.95 at the
``INGRESS_DEPTH`` of 5.

For a list topology, with the L2 always ready and the line queue empty, a
line that becomes full is presented on the W channel at most 14 cycles after
the edge E(s) of its last record s, counted to the edge after which
``axi_wvalid`` is high for that line. E(s) is the edge at which record s
could retire if the store retired two records a cycle in order:

   E(s) = max(A(s), E(s-1), E(s-2) + 1)

where A(s) is the edge at which the block took the last beat of record s,
and terms for records before the first since reset are left out. With
``RETIRE_WIDTH`` = 1, E(s) = max(A(s), E(s-1) + 1), and the bound is the
same. This is the requirement's bound of 12 cycles from ingress to the line
queue plus 2 cycles from the queue to ``axi_wvalid``, counted once the
record's turn to retire has come. A line is in the queue once the queue has
taken its descriptor, which is not visible at the ports. ``axi_awvalid``
rises one edge after that and ``axi_wvalid`` two edges after it, so the
bound is 13 cycles to ``axi_awvalid`` as well. A line that waits behind no
other line reaches ``axi_wvalid`` 11 cycles after E(s). The bound is reached
when the list vertices of one cycle finish a line in each of the four
buffers.

Arrival and retirement both run at two records a cycle at full input rate,
so a record that arrives late leaves a backlog that E(s) carries forward.
Each bank writes one record a cycle, so the bound also needs E(s) to make no
more than one record a cycle due in each bank. It also needs each record to
be taken by its bank no later than the edge after E(s). A record can wait
longer when a dropped record is taken ahead of it, or when its port buffered
before it a record of the same bank that lies farther from ``rp``, and the
line is then late by that wait. The bound holds for lines whose vertices
pass the packer without a stall, that is, while no buffer finishes a line
before its previous finished line has left for the line queue.

The list vertices of one cycle can finish more than four lines, for example
two lines of one buffer and one line of each other buffer. The line queue
takes one line a cycle, so each line beyond the fourth adds a cycle, and
with five lines the last is presented on the W channel 15 cycles after
E(s). The block does not meet the requirement's bound in that case.

5 AXI4 write master
===================

Every write is a single 64-byte beat (AWLEN 0, AWSIZE 6, INCR) with the
buffer number as AWID. The AW and W channels are independent: a W beat may
be presented before, with or after its AW, and both channels carry the lines
in the same order. Up to 32 writes are outstanding, counted from the AW
handshake to the B handshake. ``axi_bready`` is high except while the clk
domain is in reset.

A B response with BRESP other than 0 sets STATUS.AXI_RESPONSE and counts in
ERRORS. A B response while no write is outstanding sets STATUS.AXI_UNEXPECTED
and is otherwise ignored. Neither stops the block.

6 Register ring and registers
=============================

6.1 Frames
----------

The ring carries frames of three consecutive 16-bit words, one a
``ring_clk`` cycle with ``ring_in_valid`` high. An idle cycle inside a
request for this node discards the words received so far. Table 6 gives the
words.

=====  ========  ==============================================================
Word   Bits      Content
=====  ========  ==============================================================
0      15:14     kind: 0 read request, 1 write request, 2 response OK, 3 response error
0      13:8      node number
0      7:0       register address
1      15:0      data bits 31:16
2      15:0      data bits 15:0
=====  ========  ==============================================================

The block's node number is the parameter ``RING_NODE`` (default 5). Every
frame that is not a request for this node is forwarded unchanged to
``ring_out`` one ``ring_clk`` cycle after it arrives. Such frames are
forwarded word by word, so a cut frame is forwarded cut. A request for this
node is taken off the ring and answered with a response frame of the same
node number and address, whose data is the read data (read) or the written
data (write). The ring master keeps one frame on the ring at a time: it
sends a request only after the response to its previous request has come
back, so a response never meets another frame at this node. A request for
this node that arrives while its previous access is still in flight is
discarded without a response.

An access crosses into the clk domain through a four-phase handshake and
takes up to 6 ``ring_clk`` cycles from the last word of the request to the
first word of the response. The response is an error when the clk domain is
seen in reset during the access, when the address is not in Table 7, or when
a write goes to a read-only register. A write that is answered with an error
has no effect. An access in flight when ``rst_n`` falls may still be
answered OK until the ring node sees the clk domain in reset, at the third
``ring_clk`` edge after the clk domain enters it (specification, section
6.4). The access was then performed before the reset, which clears its
effect. An error read returns data 0 and an error write echoes the written
data.

6.2 Register map
----------------

Table 7 lists the registers, all 32 bits wide and in the clk domain. Every
register is 0 after ``rst_n``, except ID. Bits not listed read 0 and ignore
writes. W1C bits are cleared by writing 1. An event at the edge of a W1C
write to its bit leaves the bit set.

=========  ==============  ======  =========================================================
Address    Name            Access  Content
=========  ==============  ======  =========================================================
0x00       ID              RO      0x5846_4230
0x01       STATUS          W1C     sticky error flags, Table 8
0x02       RETIRE          RO      8:0 retire pointer ``rp``
0x03       RECORDS         RO      records retired, modulo 2^32
0x04       LINES           RO      AW handshakes, modulo 2^32
0x05       ERRORS          RO      error events of Table 8, modulo 2^32
0x10+4b    BASE_LO_b       RW      31:6 bits 31:6 of ``BASE_b``
0x11+4b    BASE_HI_b       RW      7:0 bits 39:32 of ``BASE_b``
0x12+4b    SIZE_b          RW      23:0 ``SIZE_b`` in dwords
0x13+4b    STRIDE_b        RW      6:0 ``STRIDE_b`` in dwords
0x20+b     WP_b            RW      23:0 ``WP_b`` in dwords
=========  ==============  ======  =========================================================

A register write takes effect at the edge at which the clk side of the
handshake performs it. A list vertex whose buffer address is computed
before that edge uses the old value, and one computed after it the new one,
so software writes a buffer's registers only while no vertex for it is in
flight. A write to ``WP_b`` while vertices update it leaves the value of the
later of the two. A read returns the value at the edge at which the clk side
performs it.

7 Errors
========

Table 8 lists the errors. Each sets its STATUS bit and leaves the block
running, and a dropped record returns the ingress credit that it used.
ERRORS adds the number of error events of each cycle. An event is counted
once for each port (BEAT_ORDER, CREDIT), dropped record (WINDOW, DUPLICATE),
retired record (DESCRIPTOR), B response (AXI_RESPONSE, AXI_UNEXPECTED), and
pair of list vertex and buffer (STRIDE, OVERFLOW) in which it occurs. The
bank of a record is bit 0 of its sequence number.

====  ===================  ====================================================================
Bit   Name                 Cause and action
====  ===================  ====================================================================
0     BEAT_ORDER           beat 1 with no beat 0 held, beat 0 while one is held, or beat 1 with
                           another ``seq``: the beats held and the offending beat are dropped
1     WINDOW               record outside the window: dropped
2     DUPLICATE            record whose ``seq`` was already accepted and has not yet retired, whether
                           it is still buffered, taken by its bank or stored: dropped
3     CREDIT               beat 0 on a port with no credit outstanding: the record, its beat 1
                           included, is dropped as one event and returns no credit
4     DESCRIPTOR           retired vertex with an invalid descriptor: discarded
5     STRIDE               ``offset_b`` + ``count_b`` > ``STRIDE_b``: not written to buffer b
6     AXI_RESPONSE         BRESP other than 0
7     AXI_UNEXPECTED       B response with no write outstanding
11:8  OVERFLOW             vertex does not fit in buffer b: not written to it
====  ===================  ====================================================================

When two copies of one sequence number arrive, the first to arrive is kept
and every later copy is a DUPLICATE, whether it arrives in the same cycle on
another port or any later cycle before the first is retired. Of two copies
that arrive in the same cycle, the one on the lower-numbered port is kept.
A copy that arrives after the first has been retired is outside the window,
as long as ``rp`` has moved at most 256 past it. Senders must not deliver a
copy once ``rp`` has moved more than 256 past its original.
The window and duplicate checks judge a record at the edge at which its
beat 1 is taken, against ``rp`` as it stood before that edge. A retirement
returns its slot on ``crd_slot`` at the second edge after it.

8 Resets
========

8.1 rst_n alone
---------------

``rst_n`` resets the whole clk domain: the store and its valid bits, the
retire pointer (to 0), the ingress buffers, primitive assembly, the packer's
lines, the line queue, the AXI master and every register. While the clk
domain is in reset, ``crd_ing``, ``crd_slot``, ``axi_awvalid``, ``axi_wvalid``
and ``axi_bready`` are low and ingress beats are ignored without an error.
The grant of section 3.4 follows the reset.

``rst_n`` must also reset the L2's write port, which discards every write in
progress and every pending B response. The block does not finish or wait for
a write that it has started. A B response that arrives after the reset is an
AXI_UNEXPECTED error.

While the ring node sees the clk domain in reset (section 6.1), it answers
every access with an error, and an access in flight when it first sees the
reset is answered with an error. After the reset the clk side ignores a
request that it has not first seen low.

``rst_n`` must be low for at least 64 ``clk`` cycles and while ``ring_clk``
makes at least 3 rising edges, so that the ring node sees it.

8.2 ring_rst_n alone
--------------------

``ring_rst_n`` resets the ring node only: ``ring_out_valid`` is low during
it, a frame being received or sent is lost, and an access in flight is
abandoned without a response. The clk side drops a request that had not
completed when the ring reset began. A write that the clk side had already
performed stays performed. Registers and traffic in the clk domain are not
affected. ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles.
The node leaves reset at the second ``ring_clk`` edge after ``ring_rst_n``
rises, so the first word of a frame may arrive at the third edge.

8.3 Both together
-----------------

With both resets low, each domain behaves as above, and each minimum length
applies.

8.4 Scan
--------

In ``scan_mode``, both synchronizers are bypassed and the reset pins act at
the next edge of their clocks. R of section 3.4 is then the last edge before
``rst_n`` rises.
