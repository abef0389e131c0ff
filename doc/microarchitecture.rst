Microarchitecture
=================

TL1 is built in three levels. The top ``tl1`` holds the request register,
the bank scheduler, the fill port with its fill table and landing queue, the
miss queue, the forward path, the lane merge, the register block, the clock
wrapper and the reset tree. The tag partition ``tl1_tag`` (instance
``u_tag``) holds the tag RAMs, the lookup and allocation pipeline, the
sector state, the slot references, the fill-table allocator and the request
FIFO. Four bank partitions ``tl1_bank`` (instances ``u_bank0`` to
``u_bank3``) hold the data banks, the write buffers, the bank arbiter and
the texel select.

Every signal that crosses a partition edge is driven by a flip-flop on the
sending side and captured by a flip-flop on the receiving side. Between
them there is at most a small select in front of the capturing register
(the head register takes the head bus or its own queue, and the lane merge
register takes the OR of the four partitions' lanes). Cycle numbers below count clock
edges: "captured at edge N" means the register loads at the rising edge that
ends cycle N.

Sizes and packages
------------------

``tl1_pkg`` holds the size parameters. ``tl1_rev_pkg`` exists in two
versions, one file per revision (``rtl/rev/base/tl1_rev_pkg.sv`` and
``rtl/rev/final/tl1_rev_pkg.sv``), and holds ``REV_FINAL`` (0 or 1). The
build picks the revision by the file it compiles, so no module is
instantiated with a parameter override.

============================  =====  ==========================================
Constant                      Value  Meaning
============================  =====  ==========================================
``BANKS``                     8      banks per bank partition (4 to 8 accepted)
``WAYS``                      8      equal to ``BANKS``
``SETS``                      128    sets
``FILL_ENTRIES``              32     fill-table entries, ``fill_id`` width 5
``FIFO_DEPTH``                128    request FIFO entries
``HEAD_CREDITS``              8      top head queue entries
``LANDING_DEPTH``             8      landing queue entries = fill credits
``WB_DEPTH``                  2      write-buffer entries per bank
``SCAN_CHAINS_TOP``           12     chains of the top's own flip-flops
``SCAN_CHAINS_TAG``           16     chains of ``tl1_tag``
``SCAN_CHAINS_BANK``          8      chains of each ``tl1_bank``
``SCAN_CHAINS``               60     top ``scan_in``/``scan_out`` width
============================  =====  ==========================================

The top's ``scan_in[59:0]`` is split as bits [11:0] for the top's own
chains, [27:12] for ``u_tag`` and [35:28], [43:36], [51:44], [59:52] for
``u_bank0`` to ``u_bank3``. ``scan_out`` follows the same split. In the RTL
every level's own ``scan_out`` bits are tied low. The chains are stitched
after placement.

Addressing
----------

A line address is 39 bits (byte address bits [45:7]). The set is line
address bits [6:0] and the tag is bits [38:7]. The bank partition of a line
is ``set[1:0]``. A set has ``WAYS`` ways, as many as there are banks, and a
slot is ``{set[6:0], way[2:0]}`` (10 bits).

A lane names a line of the request (``lane_line``, 2 bits) and a 32-bit
word of that line (``lane_word``, 5 bits). Word ``w`` lies in bank word
``b = w[4:2]`` of the line, at byte offset ``4 * w[1:0]`` of the 128-bit
bank word, and in sector ``w[4:3]``. Sector ``s`` is bank words ``2s`` and
``2s+1``.

A set owns rows ``{set[6:2], r}`` (``r`` from 0 to 7) of every bank of its
partition, which hold the ``8 * BANKS`` bank words of its lines in order
across the banks. Bank word ``b`` of the line in way ``v`` is number
``i = 8v + b`` of the set, and lies in bank ``i mod BANKS`` at row
``{set[6:2], i div BANKS}``:

=========  ==============================  ========================================
``BANKS``  Bank of bank word ``b``         Row
=========  ==============================  ========================================
8          ``b``                           ``{set[6:2], way[2:0]}``
5 to 7     ``(8 * way + b) mod BANKS``     ``{set[6:2], (8 * way + b) div BANKS}``
4          ``b[1:0]``                      ``{set[6:2], way[1:0], b[2]}``
=========  ==============================  ========================================

With eight banks a line is one row of every bank. With fewer, bank word
``b`` is the line's first word in its bank when ``b < BANKS`` and its
second, one row further on, otherwise, so two lanes of one line conflict
when they need both words of one bank.

With eight and with four banks every line starts at bank 0, and sector
``s`` occupies banks ``2s`` and ``2s+1`` (eight banks) or ``2*s[0]`` and
``2*s[0]+1`` at row low bit ``s[1]`` (four banks) in every way. With five
to seven banks the line in way ``v`` starts at bank ``8v mod BANKS``, so a
sector's banks depend on the way, and its two bank words can lie in
different rows. The top then sends each bank partition the lane's bank in
place of ``w[4:2]`` (``ps_lane_word``), and each bank works out its own row
of a read or a sector write from the way in ``ps_row`` or ``wr_row``.

Pipeline of a hit
-----------------

======  ==================================================================
Edge    Event
======  ==================================================================
0       request accepted at the north edge, captured in the top's request
        register
1       captured in ``u_tag``'s input register (``lk_*`` bus)
2       tag RAM read of the four sets
3       RAM data captured in the held-tag register
4       compare, sector check and allocation decision registered
5       FIFO write, or bypass into the FIFO output register (``hd_*`` bus)
6       captured in the top's head queue
7       pass computed from the head register and captured in the pass
        register (``ps_*`` and ``gr_*`` buses)
8       captured in the bank partition's input registers
9       bank arbiter drives the macro enables, macro read
10      first select stage
11      second select stage, partition output register (``tx_*`` bus)
12      lane merge register, which drives ``tex_*``
======  ==================================================================

The beat is on the port in the cycle after edge 12, which is cycle 13 of
the request: a hit with an empty FIFO and no bank conflict returns in 13
cycles, against the limit of 14.

A forwarded sector is captured in the fill register at edge 0, its slot and
sector are read from the fill table and its forward pass is captured in the
pass register by edge 2 at the latest. The forward path then takes the same
six edges as a read pass from the pass register, so the texels are on the
port in cycle 8 of the sector, against the limit of 8.

Fill path
---------

======  ==================================================================
Edge    Event
======  ==================================================================
0       fill captured in the fill register on the west edge
1       id checked in the fill table; the sector is captured in the lowest
        free landing-queue entry, and the scheduler's claim register marks
        the entry if the head waits for its sector
2       forward pass of a claimed entry captured in the pass register; an
        entry that is not held may be sent on the write bus (``wr_*``)
3       forward delay register
4       landing entry read into the forward wait register; the entry may
        be sent on the write bus, and its credit is captured in the
        ``fill_credit`` register
5       sector captured in both banks' write buffers
======  ==================================================================

The landing queue has ``LANDING_DEPTH`` entries, one for each fill credit,
and each holds a sector with its slot, sector number, partition and the two
banks it writes. The write bus takes one entry a cycle from those that are
neither held nor blocked by a full write buffer, in a ring from the entry
after the last one sent. An entry is held while the scheduler's claim
register marks it and in the cycle after its forward pass. The forward path
reads the entry in the next cycle, and the entry may leave in that same
cycle, because a freed entry is loaded again at the following edge at the
earliest. A forwarded sector therefore leaves at edge 4 at the earliest and
one that no request waits for at edge 2.

Each entry counts the cycles since it was loaded, up to 32. A bank writes
only in cycles in which it is not read, so a stream of reads could keep an
entry waiting for write-buffer space without bound, and a later hit on its
sector would need a forward pass besides its read pass. An entry that has
counted 32 and is neither held nor able to leave for want of space sets the
register ``landing_late``, and while it is set the scheduler issues no read
pass. The banks then write their oldest entries in the next cycles, and the
entry leaves in the first cycle in which both its banks have space and the
ring reaches it.

The fill port keeps, for each bank, the write-buffer space that the bank
will have in the next cycle. A bank writes its oldest entry to its macro in
every cycle in which it holds one and its read enable, captured from
``gr_read`` one edge earlier, is low. So the space of a bank grows by one in
every cycle in which the count shows an entry and ``gr_read`` is low for the
bank, and it shrinks by one for every sector sent to the bank. The
retirement reports would come too late for the count, since they would keep
an entry in use for five cycles after its macro write. They reach the fill
table, which frees its entries by them, and the assertion
``retire_foreseen`` holds every predicted macro write against ``rt_valid``
four cycles later.

The fill port owes eight credits after reset, and one for every sector sent
and every dropped fill. The ``fill_credit`` register is set at the edge that
ends the cycle of the send or drop, or at a later edge while older credits
wait, and at none before the first credit may leave in cycle 16. The
interface specification gives the resulting timing in its section
"Credits".

Tag partition
-------------

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

The four copies of the tags each serve one line of the request. Each copy is
four ``fakeram7_128x64`` macros addressed by the set, word ``i`` of the set
holding ways ``2i`` and ``2i+1`` (low half way ``2i``). With fewer ways a
copy has one macro for every two ways, and with an odd count the last macro
holds one way in its low half. The macros are single-port, so a tag write
occupies all sixteen and the lookup stages stall for that cycle.

The held-tag registers of every request that has read the tag RAMs and not
yet left the allocation stage are updated by each tag write to the same set.
Hit results are recomputed from the held tags in the allocation stage, so a
request behind an allocation, or a later line of the same request, sees the
new tag. Two valid lines of one request with the same address therefore
resolve to one slot. A per-slot line-valid bit qualifies every hit.

The allocation stage handles all lines that hit, with all their needed
sectors present or pending, in one cycle. Each missing line takes one tag
write cycle (``lk_ready`` falls for it), and each absent needed sector one
fill-table allocation cycle. The victim is the first way, from a rotating
start, that has no live reference and no pending sector, preferring a way
whose line-valid bit is clear.

References
~~~~~~~~~~

A slot is referenced from the cycle in which a request leaves the
allocation stage until the top reports the request done (``hd_done``). A
request takes its references in the allocation stage, after its own
allocations. A request still in the lookup stages holds none, and its held
tags are corrected by every allocation ahead of it.

The references are kept in two planes of 1,024 bits. A request leaving the
allocation stage sets its slots in the current plane. When every request
counted in the other plane is done, that plane is cleared and becomes the
current one. A slot is referenced while its bit is set in either plane.
This is conservative, since a slot can stay referenced for up to two
windows of requests in flight after its last use, and it cannot deadlock,
because both planes empty when the FIFO drains. It avoids a per-slot count,
whose 1,024-entry reads would not fit the allocation stage.

Sector state
~~~~~~~~~~~~

The tag partition keeps one present bit for each of the 4,096 sectors and
a 32-entry fill table. A sector is absent when its bit is clear, pending
when it is set and a busy fill-table entry names it, and valid otherwise.
The finer states of a pending sector (outstanding, landed, buffered) are
kept in the top's fill table, which the scheduler searches together with
the landing queue. States only move forward while a slot is referenced:
absent to pending in the allocation stage, pending to valid on
``fr_valid``. Allocation clears all four present bits of the new slot. An
invalidation clears every present bit and every line-valid bit.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models of the tag pipeline and of the messages between the
units fixed these rules, which the RTL follows.

- Tag RAM read data is good for one cycle only. A request in the read stage
  that cannot move on reads its sets again in every cycle without a tag
  write.
- A tag write in the cycle in which read data is captured is applied to the
  captured held tags.
- A way that the allocating request itself hits is never its own victim.
- The allocation stage does its tag writes first and its fill-table
  allocations after them, recomputing the hits in every cycle.
- Held tags follow every tag write. A bypass of the last few allocations is
  not enough, since it must cover the writes of the request ahead and the
  request's own writes.
- The top frees a fill-table entry in the cycle in which it reports the
  retirement, so an id is reused only after both levels have freed it, and a
  slot with no fill-table entry can be read as valid.
- Dropping a stale fill is a safeguard only. L2 sends exactly one fill for
  each accepted miss.
- Requests accepted before ``rst_n`` falls return no beats.
- In the base revision the head waits until both bank writes of a buffered
  sector have retired.

Bank partition
--------------

Each bank has a write buffer of two entries, each a row, 128 bits of data
and the fill id. A write captured at edge N is in the write buffer from
cycle N+1 and is visible to the row match of a pass captured at the same
edge. The arbiter gives a bank to the pass when ``gr_read`` names it and
otherwise retires the oldest write-buffer entry. The top's count of
write-buffer space relies on this rule. A retired write is reported on
``rt_valid`` and ``rt_id`` two edges after the macro write.

In the final revision a read whose row matches a write-buffer entry takes
its data from the entry. An entry can neither retire nor reload in the
cycle of such a read, so the bank registers only which entry matched and
reads that entry again in the next cycle, in step with the macro's read
data. In the base revision the scheduler never reads a buffered sector,
and it issues no read pass while the head waits for one. No bank is then
read, so the writes retire in the next cycles and the head's passes are
those of its bank conflicts alone.

Partition interfaces
--------------------

Lookup bus, top to ``u_tag``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``lk_valid``                      in   a request is offered
``lk_ready``                      out  ``u_tag`` accepts it; registered, so the
                                       tag's input has a two-entry skid buffer
``lk_line_addr[155:0]``           in   four 39-bit line addresses, line 0 lowest
``lk_line_valid[3:0]``            in   valid lines
``lk_lane_valid[31:0]``           in   valid lanes
``lk_lane_line[63:0]``            in   2-bit line index per lane
``lk_lane_word[159:0]``           in   5-bit word index per lane
``lk_policy[1:0]``                in   L2 allocation hint
================================  ===  ===========================================

Head bus, ``u_tag`` to top
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``hd_valid``                      out  one FIFO entry is sent; at most one a cycle
``hd_slot[39:0]``                 out  four slots ``{set, way}``, line 0 lowest
``hd_line_valid[3:0]``            out  as requested
``hd_lane_valid[31:0]``           out  as requested
``hd_lane_line[63:0]``            out  as requested
``hd_lane_word[159:0]``           out  as requested
``hd_done``                       in   pulse: the oldest request sent has issued
                                       its last pass; returns one of
                                       ``HEAD_CREDITS`` credits and releases
                                       the request's references
================================  ===  ===========================================

``u_tag`` holds ``HEAD_CREDITS`` credits after reset and sends an entry only
with a credit.

Fill-table buses
~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``fa_valid``                      out  ``u_tag`` allocated a fill-table entry
``fa_id[4:0]``                    out  the entry
``fa_slot[9:0]``                  out  its slot
``fa_sector[1:0]``                out  its sector
``fa_line_addr[38:0]``            out  line address, for the miss
``fa_policy[1:0]``                out  the request's hint, for the miss
``fr_valid``                      in   both bank writes of an entry have retired
``fr_id[4:0]``                    in   the entry; ``u_tag`` marks the sector
                                       valid and frees the entry
================================  ===  ===========================================

At most one allocation and one retirement a cycle. An allocation is sent no
later than the head-bus transfer of the request that caused it, so the top's
fill table always knows a pending sector before any head entry that needs
it arrives. The top queues the miss (the miss queue has ``FILL_ENTRIES``
entries and needs no back-pressure).

Control and status, between top and ``u_tag``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``inv_valid``                     in   pulse: clear every line and sector; sent
                                       only while ``tag_idle`` is high and
                                       ``lk_valid`` is low
``tag_idle``                      out  no request in the pipeline or FIFO, no
                                       fill-table entry in use
``fifo_count[7:0]``               out  requests in the FIFO and FIFO output
                                       register, saturating at 255
``fill_count[5:0]``               out  fill-table entries in use
``ev_hit_sectors[4:0]``           out  needed sectors found present or pending
                                       by the request leaving the allocation
                                       stage this cycle
================================  ===  ===========================================

Pass bus, top to every ``tl1_bank``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared part goes to all four partitions on the same wires. The grant
part has its own wires for each partition.

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``ps_valid``                      in   a pass is issued this cycle (shared)
``ps_lane_word[159:0]``           in   per lane, the word in the bank word in
                                       bits [1:0] and the bank above them
                                       (shared); the head's word index with
                                       eight and four banks and
                                       ``{bank, w[1:0]}`` with five to seven
``ps_row[31:0]``                  in   the row of each of the four lines
                                       (shared), ``{set[6:2], way[2:0]}``;
                                       ``{set[6:2], way[1:0], 0}`` with
                                       ``BANKS = 4``
``gr_read[7:0]``                  in   bank ``b`` is read in this pass
``gr_line[23:0]``                 in   per bank ``{half, line[1:0]}``; half is 1
                                       for the line's second bank word in
                                       the bank, and 0 with ``BANKS = 8``
``gr_lanes[31:0]``                in   lanes served by this partition
================================  ===  ===========================================

Write bus, top to every ``tl1_bank``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``wr_valid``                      in   a sector for this partition (own wire)
``wr_sector[1:0]``                in   sector of the line (shared)
``wr_row[7:0]``                   in   row of the line (shared), as in
                                       ``ps_row``
``wr_id[4:0]``                    in   fill-table entry (shared)
``wr_data[255:0]``                in   sector data, word 0 lowest (shared)
================================  ===  ===========================================

The top sends a sector only when both of its banks will have a free
write-buffer entry, counted from the writes it sent and the macro writes
that each bank makes in the cycles in which no pass reads it (see "Fill
path").

Retire and texel buses, every ``tl1_bank`` to top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===  ===========================================
Signal                            Dir  Meaning
================================  ===  ===========================================
``rt_valid[7:0]``                 out  bank ``b`` retired one write
``rt_id[39:0]``                   out  its fill id, 5 bits per bank
``tx_mask[31:0]``                 out  lanes served by this partition
``tx_data[1023:0]``               out  their texels, lane 0 lowest
================================  ===  ===========================================

A pass captured at the partition's inputs at edge N gives ``tx_*`` at edge
N+3. Lanes outside ``tx_mask`` carry zero.

Common partition pins
~~~~~~~~~~~~~~~~~~~~~

``clk``, ``rst_n`` (already registered by the top's reset tree; each
partition registers it again before use), ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``.
