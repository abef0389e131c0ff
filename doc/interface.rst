Interface
=========

TL1 is the texture L1 cache of one streaming multiprocessor. The address
unit sends it one request a cycle, each naming up to four 128-byte lines and
up to 32 texels (lanes) in them. TL1 returns the texels to the filter in
beats of up to 32 lanes, fetches missing 32-byte sectors from L2, and
forwards the requested texels of a returning sector while it writes the
sector into its banks. This chapter gives what is seen at the ports and
registers. Every rule here holds in both revisions unless its row says
otherwise.

Ports
-----

All ports are sampled and driven on the rising edge of ``clk`` except the
AXI4-Lite port, which is on ``clk_axi``. A valid/ready transfer happens in a
cycle in which both are high. A credit is a pulse one cycle long.

======================  ===  =====  ==========================================
Port                    Dir  Width  Meaning
======================  ===  =====  ==========================================
``clk``                 in   1      core clock, 847 ps
``rst_n``               in   1      core reset, active low, synchronous
``clk_axi_phase``       in   1      phase of the divide-by-two AXI clock
``test_mode``           in   1      0 in functional operation
``scan_en``             in   1      scan shift enable
``scan_in``             in   60     scan chain inputs
``scan_out``            out  60     scan chain outputs
``req_valid``           in   1      request offered
``req_ready``           out  1      request accepted
``req_line_addr``       in   156    four 39-bit line addresses (byte address
                                    bits [45:7]), line 0 in bits [38:0]
``req_line_valid``      in   4      valid lines
``req_lane_valid``      in   32     valid lanes
``req_lane_line``       in   64     line of each lane, 2 bits per lane
``req_lane_word``       in   160    32-bit word of the line for each lane,
                                    5 bits per lane
``req_policy``          in   2      L2 allocation hint, repeated on every
                                    miss of the request
``tex_valid``           out  1      a texel beat
``tex_data``            out  1024   32 bits per lane, lane 0 in bits [31:0]
``tex_mask``            out  32     lanes carried by the beat
``tex_last``            out  1      last beat of a request
``tex_credit``          in   1      one beat buffer freed in the filter
``miss_valid``          out  1      sector miss offered
``miss_ready``          in   1      miss accepted by L2
``miss_addr``           out  41     sector address (byte address bits [45:5])
``miss_id``             out  5      fill-table entry of the miss
``miss_policy``         out  2      ``req_policy`` of the request
``fill_valid``          in   1      a fill sector
``fill_id``             in   5      ``miss_id`` of the miss it answers
``fill_data``           in   256    the sector, byte 0 in bits [7:0]
``fill_credit``         out  1      one landing-queue entry freed
``s_axi_aresetn``       in   1      AXI reset, active low, synchronous to
                                    ``clk_axi``
``s_axi_awvalid``       in   1      write address channel
``s_axi_awready``       out  1
``s_axi_awaddr``        in   12
``s_axi_wvalid``        in   1      write data channel
``s_axi_wready``        out  1
``s_axi_wdata``         in   32
``s_axi_wstrb``         in   4
``s_axi_bvalid``        out  1      write response channel
``s_axi_bready``        in   1
``s_axi_bresp``         out  2
``s_axi_arvalid``       in   1      read address channel
``s_axi_arready``       out  1
``s_axi_araddr``        in   12
``s_axi_rvalid``        out  1      read data channel
``s_axi_rready``        in   1
``s_axi_rdata``         out  32
``s_axi_rresp``         out  2
======================  ===  =====  ==========================================

Requests
--------

A lane whose ``req_lane_valid`` bit is set and whose line is valid is a
requested lane. Its texel is the little-endian 32-bit word at byte address
``{line_addr, word, 2'b00}``. A lane that names a line whose
``req_line_valid`` bit is clear is ignored. Two valid lines of one request
may carry the same address. Every valid line is looked up, and a missing
line is allocated even if no lane uses it. Only sectors that hold a
requested lane are fetched.

Each request returns one or more beats. Every requested lane is carried by
exactly one beat of its request, and no other lane is. The last beat has
``tex_last`` set. A request with no requested lane returns a single beat
with ``tex_mask`` zero. Every beat of a request with requested lanes carries
at least one of them. Data bits of lanes outside ``tex_mask`` are zero. How
the lanes are split over beats, and the order of the beats within a request,
are free. Requests return in the order they were accepted, and every beat of
one request leaves before any beat of the next.

A request whose lanes all hit sectors filled at least 64 cycles earlier,
and whose lines lie in different bank partitions (line address bits [1:0]
differ) or need different banks, returns in one beat. Lanes of one line, or
of lines with one address, that fall in the same 16-byte bank word never
conflict. With ``BANKS = 4``, words ``w`` and ``w + 16`` of a line lie in
one bank at two rows and need separate beats. With ``BANKS`` from 5 to 7,
words ``w`` and ``w + 4 * BANKS`` of a line do the same, and the bank of a
word also depends on the way that holds its line, which the ports do not
show. There the one-beat rule covers only lines in different bank
partitions or with one address.

Throughput and latency
----------------------

With conflict-free hits and enough texel credits, TL1 accepts one request
and returns 32 texels every cycle. Fills are accepted at one sector a cycle.

Latency counts from the cycle in which a request or a sector is accepted
(cycle 0) to the cycle in which its beat is on ``tex_*``.

==========================================================  ==========  =========
Case                                                        Design      Limit
==========================================================  ==========  =========
hit, empty FIFO, no bank conflict                           13 cycles   14 cycles
forwarded texel, the oldest request waiting for the sector  8 cycles    8 cycles
==========================================================  ==========  =========

The hit latency applies to a request whose valid lines are all present and
whose lanes all hit sectors filled at least 64 cycles earlier, and that
finds no older request in TL1. The forward latency applies to the oldest
request in TL1, once it has sent all its misses, while every other lane it
still has to return waits for a sector or is being forwarded, and while the
filter has granted at least seven credits, beyond one for each sector being
forwarded, that TL1 has not spent. A sector that arrives before its request
is the oldest, or while it still has misses to send, is read later from its
landing-queue entry, its write buffers or the banks.

Credits
-------

The filter grants texel credits. TL1 sends a beat only while it holds a
credit, spends one per beat, and counts up to 63. The filter must grant at
least 12 credits to sustain one beat a cycle when it returns each credit
within three cycles of the beat that freed it; the credit round trip inside
TL1 is nine cycles.

TL1 grants fill credits, one for each landing-queue entry. After ``rst_n``
rises it sends exactly eight ``fill_credit`` pulses, and then one for every
sector that leaves the landing queue and for every dropped fill. L2 may send
a fill only while it holds a credit.

Counting from the cycle in which a fill is on ``fill_valid`` (cycle 0), its
id is checked in cycle 1, and a fill that is not dropped is in the landing
queue from cycle 2. It leaves the queue for the write buffers of its two
banks in the first cycle, from cycle 2 on, in which both of these hold:

- Both banks will have a free write-buffer entry when the sector reaches
  them. TL1 counts each bank's entries from the sectors it has sent and the
  bank's macro writes, one in every cycle in which the bank holds an entry
  and no pass reads it.
- The sector is not held for forwarding. It is held in every cycle after
  one in which the scheduler's head waited for it, and in the cycle after
  its forward pass was issued. The head is the oldest request that has not
  issued its last pass, which it does six cycles before its last beat is on
  ``tex_*``.

At most one sector leaves a cycle. When several may leave, the entries take
turns in a fixed ring, starting from the entry after the one that left last.

Under a stream of reads a bank may have no free entry for a long time. A
sector that is still in the queue in cycle 34 or later, and that is not
held but cannot leave because one of its banks has no free entry, stops the
read passes. From the next cycle on TL1 issues no pass that reads a bank
until no such sector is left, so that the banks write their buffered
sectors to the macros. Forward passes still go.

The fill's credit is on ``fill_credit`` in the cycle after its sector
leaves, and in cycle 2 for a fill dropped in cycle 1. At most one credit is
sent a cycle, and a credit that falls due while others wait follows them. A
sector that no request waits for therefore leaves in cycle 2 at the earliest
and returns its credit in cycle 3. A sector that the head waits
for when it arrives is forwarded by a pass issued in cycle 2 at the
earliest, and then leaves in cycle 4 and returns its credit in cycle 5 at
the earliest. Eight credits carry one fill a cycle when L2 uses each credit
in the cycle after it arrives and every credit returns within seven cycles
of its fill.

After ``rst_n`` rises (cycle 1 is the first cycle in which ``rst_n`` is
sampled high), every credit counter of TL1 counts from cycle 4 on. The
filter must send no ``tex_credit`` pulse before cycle 8, and TL1 sends no
``fill_credit`` pulse before cycle 16, by which time the L2 interface must
be counting.

Capacity and replacement
------------------------

TL1 holds up to 128 requests in its request FIFO, plus those in its lookup
pipeline and its head queue. Requests enter the FIFO whether or not the
filter grants texel credits. A missing line takes a way whose line is
invalid if its set has one. Otherwise it takes the first way, from a
rotating start, that neither its request nor a request ahead of it in TL1
still has to read and that has no sector waiting for a fill. If there is
none, the allocation waits. A valid line is therefore never evicted while
its set has an invalid way. Ways are released in groups of requests, so a
way can still be passed over after its last request has read it, until the
other requests of that group have read theirs.

Misses and fills
----------------

TL1 sends one miss for each requested sector that is absent. A request that
finds its sector already missed and not yet written sends no second miss.
``miss_valid`` and the miss payload stay unchanged until the transfer, or
until a reset. ``miss_id`` names one of 32 fill-table entries, which stays
in use until the sector has been written to both of its banks. Fills arrive
in any order.

A fill whose ``fill_id`` does not name an entry whose miss transfer
completed in an earlier cycle and whose fill has not yet arrived is
dropped. It returns its credit and
increments the dropped-fill count in ``STATUS``.

``rst_n`` resets the L2 interface together with TL1, and cancels every miss
that L2 accepted before it. No fill for such a miss may arrive after
``rst_n`` falls. A fill that arrives while TL1 is in reset is ignored and
returns no credit.

Resets
------

Both resets are synchronous and active low. ``clk_axi`` runs through every
reset.

==================  =================  =======================================
Reset               Minimum length     What it clears
==================  =================  =======================================
``rst_n``           16 ``clk`` cycles  every register on ``clk``: the request
                                       and lookup pipeline, the FIFO, the
                                       fill table, the landing queue, the
                                       write buffers, all line and sector
                                       state, the credit counts, the control
                                       register and the event counters
``s_axi_aresetn``   4 ``clk_axi``      the AXI slave's channel state:
                    cycles             pending addresses, data and responses
==================  =================  =======================================

Cycles of ``rst_n`` are ``clk`` cycles. Cycle 1 of the reset is the first
cycle in which ``rst_n`` is sampled low, and cycle 1 after it is the first
cycle in which ``rst_n`` is sampled high again. Cycles of the AXI port are
``clk_axi`` cycles. Under ``rst_n``, ``clk_axi`` cycle 1 of the reset is the
one that contains cycle 1 of the reset. Under ``s_axi_aresetn``, cycle 1 of
the reset is the first ``clk_axi`` cycle in which ``s_axi_aresetn`` is
sampled low, and cycle 1 after it the first in which it is sampled high
again.

==================  ====================  ========================  ============================
Reset               Ports                 Low or ignored from       Until
==================  ====================  ========================  ============================
``rst_n``           ``req_ready``         cycle 2 of the reset      cycle 4 after it
``rst_n``           ``fill_valid`` and    cycle 2 of the reset      cycle 3 after it
                    ``tex_credit`` are
                    ignored
``rst_n``           ``tex_valid``,        cycle 3 of the reset      cycle 3 after it
                    ``miss_valid``,
                    ``fill_credit``
``rst_n``           ``s_axi_awready``,    ``clk_axi`` cycle 3 of    the last ``clk_axi`` cycle
                    ``s_axi_wready``,     the reset                 that begins before cycle 5
                    ``s_axi_arready``                               after it
``s_axi_aresetn``   ``s_axi_awready``,    cycle 2 of the reset      cycle 2 after it
                    ``s_axi_wready``,
                    ``s_axi_arready``
``s_axi_aresetn``   ``s_axi_bvalid``,     cycle 2 of the reset      the next response
                    ``s_axi_rvalid``
==================  ====================  ========================  ============================

A request, fill or texel credit in cycle 1 of an ``rst_n`` reset may still
be taken by its port register, and the reset then drops it together with
every request and fill accepted before it. The address unit, the filter and
the L2 interface are reset by the same ``rst_n``, so they must ignore
``tex_valid``, ``miss_valid`` and ``fill_credit`` in cycles 1 and 2. The
rules of the Credits section keep the neighbours from sending in cycles 4
to 7. The cache contents are lost, so every line is invalid after a reset.

Addresses and data that the AXI port takes in ``clk_axi`` cycles 1 and 2 of
an ``rst_n`` reset complete on the AXI side. A control write among them, or
one whose effect would reach the core while ``rst_n`` is low, may be
dropped, since the reset clears the cache and the counters in any case.
The first ``clk_axi`` cycle in which the port accepts again begins in cycle
5 or cycle 6 after the reset, depending on the phase of ``clk_axi``. While
both resets are low, the port opens at the later of the two.

A handshake at the end of cycle 1 of an ``s_axi_aresetn`` reset is ignored
on every channel, and the AXI port drops every address, data and response
that it holds. A reset of ``s_axi_aresetn`` alone leaves the cache and
counters as they are. A control write takes effect whole if its last
handshake precedes the edge that ends cycle 1 of the reset, which is the
first ``clk_axi`` edge that samples ``s_axi_aresetn`` low, and has no
effect otherwise.

The AXI clock
-------------

``clk_axi`` is ``clk`` divided by two. TL1 samples ``clk_axi_phase`` on
every rising edge of ``clk`` and drives ``clk_axi`` from the inverse of
the previous sample. While ``clk_axi_phase`` alternates, ``clk_axi``
therefore rises at the ``clk`` edge that ends a cycle in which
``clk_axi_phase`` was high. The cluster drives ``clk_axi_phase`` high
and low in alternate cycles, and the AXI master outside derives its clock
from the same phase. In scan shift (``test_mode`` high) ``clk_axi`` is
``clk``.

After power-up the two registers hold unknown values, so ``clk_axi``
follows the phase only from the second rising edge of ``clk``. The first
rising edge of ``clk_axi`` that counts towards the minimum length of
``s_axi_aresetn`` is the first one after that edge.

Registers
---------

The register block is an AXI4-Lite slave with 12-bit addresses and 32-bit
data. It accepts one write and one read at a time. A write needs both its
address and its data, in either order. Byte strobes apply to ``CONTROL``.
Address bits [1:0] are ignored, so a register answers at each of the four
byte addresses of its word (0x009 reads ``STATUS``). An address whose bits
[11:2] match no offset in the table below returns ``SLVERR`` (2'b10) and
reads zero. All other responses are ``OKAY``.

=======  ===========  ======  ===============================================
Offset   Name         Access  Contents
=======  ===========  ======  ===============================================
0x000    ``ID``       RO      0x544C_0008 in the base revision and
                              0x544C_0108 in the final one (bits [7:0] are
                              ``BANKS``)
0x004    ``CONTROL``  WO      bit 0: invalidate all; bit 1: clear the event
                              counters. Reads zero.
0x008    ``STATUS``   RO      bit 0: idle; bit 1: invalidation pending;
                              bits [15:8]: requests in the request FIFO
                              and its output register, 0 to 129; bits
                              [21:16]: fill-table entries in use; bits
                              [31:24]: dropped fills, saturating at 255
0x010    ``REQS``     RO      requests accepted
0x014    ``HITS``     RO      requested sectors found present or pending
0x018    ``MISSES``   RO      misses sent
0x01C    ``FILLS``    RO      fills accepted and not dropped
0x020    ``FWDS``     RO      lanes returned by forwarding
0x024    ``PASSES``   RO      beats beyond the first of each request
=======  ===========  ======  ===============================================

Event counters are 32 bits and wrap. ``HITS`` counts each distinct
requested sector of a request once, so two lines with one address add their
sectors once.

A read returns the values held just after the edge of its address
handshake. ``REQS`` and ``MISSES`` count a transfer two cycles after it,
``FILLS`` and the dropped count three. ``HITS`` counts a request's sectors
after it leaves the lookup pipeline and before its first beat, and ``FWDS``
and ``PASSES`` count a beat's lanes and the beat when its pass is issued, up
to four cycles before the beat is on ``tex_*``. ``STATUS`` follows TL1's
state by up to four cycles.

``rst_n`` and a write of ``CONTROL`` bit 1 clear the counters and the
dropped-fill count. A counter clear takes effect at the end of the first
``clk`` cycle in which its write's ``s_axi_bvalid`` is high, and an event
that a counter would count in that cycle is lost.

``CONTROL`` bit 0 starts an invalidation. ``req_ready`` falls within four
``clk`` cycles of the first cycle in which ``s_axi_bvalid`` is high, and
stays low until every accepted request has returned its last beat and every
fill-table entry is free. All lines are then invalid, and ``req_ready``
rises again, at least 11 cycles after the first cycle in which
``s_axi_bvalid`` is high and within 48 cycles of the latest of that cycle,
the last beat and the last fill. A request accepted before ``req_ready``
fell is served from the contents before the invalidation. A second write of
bit 0 while one is pending has no further effect.

``STATUS`` idle is set when no request is in TL1 and no fill-table entry is
in use, by 41 cycles after the later of the last beat and the last fill.
The longest wait comes when the write buffers are held full by reads until
the last beat, since the fill-table entries of their sectors are then freed
one a cycle. While an invalidation is pending, idle can read 0 for one
cycle as the tags are cleared.

Where requests meet
-------------------

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Two requests for one line, the first missing   The second finds the sector
                                               pending, sends no miss, and
                                               returns the filled data after
                                               the first.
Two requests missing different lines of one    Each gets its own way. A request
set, one cycle apart                           behind an allocation sees the
                                               new tag.
Four lines of one request missing in one set   Four different ways.
Two valid lines of one request with the same   One way; both lines read it.
address
All ways of a set in use by requests in        The allocation waits until a way
flight or with pending sectors                 is released.
Two lines of one request needing one bank of   Served in separate beats, in a
one partition                                  free order.
A fill for a sector that the oldest request    Its lanes are forwarded within
waits for                                      8 cycles; the sector is also
                                               written.
A fill for a sector that a later request       The sector is written, and the
needs                                          request reads it from the
                                               landing queue, the write buffer
                                               or the banks.
A read of a sector still in a write buffer     Base: every read of the
                                               request waits until the write
                                               retires. Final: the read takes
                                               the buffer's data.
Invalidation under traffic                     See ``CONTROL``; no accepted
                                               request is lost or changed.
A fill with an id that is not outstanding      Dropped and counted, credit
                                               returned.
=============================================  ================================
