Design plan
===========

TL1 is the texture L1 cache of one streaming multiprocessor. The chip holds
128 of them, so its area is paid 128 times. It accepts one request a cycle
from the address unit, looks up four 128-byte lines at once in 1,024 lines
of 8 ways, splits the request into bank-conflict-free passes over 32 data
banks and returns up to 32 texels a cycle to the filter. Misses go to L2 one
32-byte sector at a time, and a returning sector is written into its two
banks while the texels that the oldest request waits for are forwarded
straight to the output. The block runs at 1.18 GHz (847 ps) at the slow
corner of ASAP7 (SS, 0.63 V, 100 C).

The ports and registers are specified in :doc:`interface`, and the units and
the signals between the levels in :doc:`microarchitecture`.

Levels
------

================  ===========  ===================================================
Level             Instances    Contents
================  ===========  ===================================================
``tl1``           1            request register, bank scheduler, fill port, fill
                               table, landing queue, miss queue, forward path,
                               lane merge, register block, clock wrapper, reset
                               tree
``tl1_tag``       ``u_tag``    tag RAMs (16 ``fakeram7_128x64``), lookup and
                               allocation pipeline, sector state, slot
                               references, fill-table allocation, request FIFO
                               (5 ``fakeregfile_128x64``)
``tl1_bank``      ``u_bank0``  data banks (8 ``fakeram_256x128`` each), write
                  to           buffers, bank arbiter, texel select
                  ``u_bank3``
================  ===========  ===================================================

Both revisions are built from one tree. The final revision differs only in
``tl1_bank`` and in the scheduler, which may read a sector that still sits
in a write buffer. The revision is selected by the revision package that the
build compiles (``REV=base`` or ``REV=final``), so that every level keeps
one set of pins and one outline.

Clocking
--------

``clk`` is the only clock input. ``clk_axi`` is made inside the top's clock
wrapper. A port register samples ``clk_axi_phase`` on ``clk``, and the
divider, a flip-flop without reset, takes the inverted sample, which for
the alternating phase is the phase one cycle back. A test multiplexer and
a clock buffer follow. The divider is clocked about 300 ps before the
other registers so that ``clk_axi`` arrives with ``clk``, which is why it
is not the port register. The generated clock is defined at the buffer's
output, with ``clk`` as its master and a division of two. Paths between
``clk`` and ``clk_axi`` are synchronous and timed. No crossing needs a
synchronizer.

The divider is the one flip-flop of the block that is not on a scan chain.
On a chain its scan enable would come from the ``scan_en`` port, which
makes it a port register in shift mode, and a port register must be clocked
within 250 ps of the mean at 5 ns, not 300 ps before it. In test mode
``clk_axi`` is ``clk`` and the divider drives nothing, so leaving it off the
chains costs the scan test only the divider and the multiplexer's divider
input. These are tested functionally, since no AXI access completes
without ``clk_axi``.

The top's clock tree hangs each partition's clock pin early by the
partition's own insertion delay, so that the partition's registers are
clocked with the top's. A clock gate whose registers come out more than
10 ps before the mean gets buffers ahead of its clock pin. The lane merge's
and the forward path's south gates need them, because their branch crosses
the array on double-spaced trunk wires, which are faster than the
placement estimate assumes.

While the clock tree is built, a placement blockage closes the rows west
of the tag partition. With those rows open the tree builder ran the
register tree through them, 18 or 19 levels and about 650 ps deep, against
12 or 13 levels and about 400 ps without them. The blockage is removed
once the tree stands.

The buffer that clocks the ``clk_axi`` divider early, and the first buffer
of each partition's branch, hang on a node of the register tree. A node
counts only within reach of the buffer's load, 100 um for the divider and
150 um for a branch, so that no such buffer drives a long wire. Hung on a
node beside the clock port, the divider's clock pin saw 365 ps of slew.
With the clock port within reach, the divider now hangs on the port
itself, and the ``clk_axi`` registers are clocked about 40 ps before the
``clk`` registers, which the AXI port's 850 ps budget absorbs.

A partition's branch that runs more than 150 um along the north band from
the clock port gets a repeater for each 150 um. Only the tag partition's
branch is that long (293 um). As one wire, its delay depended on how the
extraction divided it: the flow clocked the tag partition 23 ps earlier at
FF than the sign-off command did. With the repeater the branch is faster,
and the register tree no longer waits for the tag partition, which took the
tree's insertion delay from 438 to 398 ps.

======  =========  ===========  =================================  ==========
Mode    ``clk``    ``clk_axi``  Case analysis                      Corners
======  =========  ===========  =================================  ==========
func    847 ps     1,694 ps     ``test_mode`` 0, ``scan_en`` 0     SS, FF
shift   5 ns       ``clk``      ``test_mode`` 1                    SS, FF
======  =========  ===========  =================================  ==========

The shift mode leaves ``scan_en`` free, so that it times the capture
cycles between shifts as well as the chains. In capture the functional
paths run on the test clock, and ``clk_axi`` is ``clk`` itself, so paths
between the register block and the core have a skew in capture that the
functional mode does not show. The register block is clocked about 20 ps
before ``clk``'s mean in func mode and up to 55 ps after it in shift, so
the flow, which repairs func mode, keeps 80 ps more hold on paths from
``clk`` into ``clk_axi``, and meets the AXI inputs' hold from 80 ps before
the mean.

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Every
cell and net carries a 5% early and late derate, and the SRAM macros, which
have only a typical timing view, carry 10%.

Clock gates (``tl1_clock_gate``, an integrated clock-gating cell) gate the
write buffers, the texel select registers, the FIFO output register and the
forward path. Their test enable is ``scan_en``, so every gate is open during
shift.

Resets
------

Both resets are synchronous and active low, because no scan flip-flop of
the library has an asynchronous reset. ``rst_n`` is registered at the top
and sent to each partition by its own flip-flop, and each partition
registers it once more. The reset therefore reaches the partitions' logic
through two registers, and the specification's minimum length of 16 cycles
leaves margin for every pipeline that a reset must clear.
``s_axi_aresetn`` is registered on ``clk_axi`` inside the register block.
``clk_axi`` runs through both resets.

Port budgets
------------

The ports are timed against the mean clock arrival at the registers that
they reach. The time left inside the block for each port follows from the
period, the budget and the setup uncertainty.

==============  ===========  ===========  ===================================
Ports           Edge         Budget       Left inside (period - budget - 25)
==============  ===========  ===========  ===================================
``req_``        north        340 ps       482 ps
``tex_``        south        340 ps       482 ps
``fill_``       west         465 ps       357 ps
``miss_``       west         465 ps       357 ps
``s_axi_``      east         850 ps       819 ps (of 1,694 ps)
others          any          340 ps       482 ps
==============  ===========  ===========  ===================================

Every input goes to a flip-flop through at most a small amount of logic,
and every output comes straight from a flip-flop placed near its pin.

Power and layers
----------------

Partitions route on M1 to M6 and carry their supply pins as M6 straps. The
top routes on M1 to M7 and joins the partitions with M7 straps, 0.288 um
wide in pairs every 5.4 um, the pitch of the partitions' own M6 straps, so
that no point of a partition's supply pin is more than 2.7 um from a pair.
Each macro
gets M5 straps across its M4 supply pins. The static IR-drop limit of 2.5%
of the supply per rail is shared as 1.5% inside each partition and 1.0% at
the top, counting 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
128x64 macro.

Floorplan
---------

The floorplan follows the data flow. Requests arrive at the north edge,
the tag partition stands in the west column beside the fill and miss ports,
the bank partitions form a 2x2 array, and the texels leave at the south
edge.

.. code-block:: text

                         north: req_
    +--------------------------------------------------------+
    | north band: request register, fill port, scheduler at  |
    | the midline, register block at the east end            |
    +---------+---------------------+---------------------+--+
    |         | u_bank0             | u_bank1             |  |
    | u_tag   | write side north    |                     |  |
    |         | macro row           |                     |  | east:
    | west:   | read side south     |                     |  | s_axi_
    | fill_,  +---------------------+---------------------+  |
    | miss_   | u_bank2             | u_bank3             |  |
    |         |                     |                     |  |
    +---------+---------------------+---------------------+--+
    | south band: lane merge, forward select, texel register |
    +--------------------------------------------------------+
                         south: tex_

In each bank partition the eight macros stand in one row across the middle,
in facing pairs (MY and R0) with pin channels between them. The write
buffers and the arbiter lie north of the row beside the write and address
pins, and the read registers and texel select south of it beside the read
data pins. Pass and write pins are on the partition's north edge and lane
pins on its south edge.

The upper partitions' lane pins and the lower partitions' pass, retire and
scan pins face the 5 um channel between the bank rows. Each of these pins
gets a repeater in the band of the cells on its net, at the pin's x, and
the wire across the partition between them runs on M7 with no buffer. That wire is 30 to 60 fF, so the bank partition
times its texel, retire and scan outputs into 60 fF, and its output
buffers are sized for it.

In the south band the upper partitions' 2,112 lane repeaters stand below
the lower partitions' own 2,112 lane pins. Packed into the three rows next
to the array, they made that strip the most crowded of the die, and the
texel paths from ``u_bank1`` detoured around it and missed setup by 109 ps
after detailed routing in the base revision. Each of these repeaters now
keeps its own width free on either side, which spreads them over nine
rows, and the same run missed by 9 ps before the ECO. Placement still
estimated the texel paths 100 to 120 ps better than they came out routed,
and left some of them on chains of small inverters, so during placement
the lane merge's registers are timed with 100 ps more setup uncertainty
than the constraints give.

The fill register (``fill_held_id`` and ``fill_held_data``) and its clock
gate stand at the west edge beside the fill ports. The gate's enable is
``fill_valid``, whose 465 ps budget counts from the registers' mean clock
arrival, while the gate is clocked about 220 ps before that mean so that
its registers come out with the others. That leaves about 70 ps for the
enable's wire, which a gate 216 um from the port missed by 20 to 30 ps.

In the base top the scheduler's ``tex_credit`` register and its input gate
stand in the south band beside the port. In the north band one cycle held
the port's 340 ps budget and about 430 ps of repeated wire across the
block, 7 ps short at SS, while beside the port the long wire lies on the
register's output, which has the whole cycle to the credit counter. The
final top keeps the register in the north band, where its layout meets the
path. Moved there as well, it left the final top's texel wires from
``u_bank1`` 227 ps late after detailed routing.

A net from one band to the other, such as the forward path's sector
register into the forward select, would cross both bank rows on about
280 um of M7, which at the sign-off extraction's 3.7 kohm and 64 fF gives
500 ps of slew. Each such net gets a repeater in the channel between the
bank rows, at the x that global placement gives it, so that neither half
is longer than one bank partition. The channel has 14 rows, and it is a
placement fence that holds these repeaters and the buffers that they
drive, so no other net is routed through it.

The texel port spans one partition's width, centred between the bank
columns, so that each lane's pins stand below its merge, midway between the
lane's pins in the two columns. A bank partition's scan pins face the
channel between the columns, and their ports stand on the north or south
edge nearest the pin, above or below the band that holds their repeaters.

The tag partition holds two columns of eight tag RAMs facing a central
logic column, and the five FIFO RAMs at its north end next to the north
band.

The tag partition's scan ports stand on the west edge beside its scan
pins, across the 5 um channel between the die edge and the partition. The
tap cell step keeps rows 5.5 um clear of every partition, which leaves that
channel without rows, so the flow adds 985 rows of 4.48 um there, 0.5 um
clear of the partition, each with a tap cell at both ends. The buffers of
these 32 ports are fixed in those rows next to their ports. In the north
band they stood up to 212 um away, and the final top missed setup at
``scan_in[15]`` by 68.6 ps.

Sizes
-----

The partition outlines are set from placement so that standard cells fill
58% of each bank partition's free area in the final revision and 54% in the
base revision, in one outline, and 64% of the tag partition's. Free area is
the core area less the macros, and the bank partition's four pin channels
between facing macros hold rows of their own. The block outline was fixed
at RTL freeze for the final revision's content, and both revisions share
it, its pins and the partition outlines.

==============  ==================  ===================================
Level           Outline (um)        Standard cells in the free area
==============  ==================  ===================================
``tl1_bank``    160.38 x 131.00     54.6% (base), 59.7% (final)
``tl1_tag``     92.34 x 264.60      64.5%
``tl1``         434.16 x 387.18     aspect 1.12, channels of 5 um
==============  ==================  ===================================

The block's die area is 168,097 um2. The north band is 49 um tall and the
south band 70 um, each set from the top's global-route congestion.

RTL freeze
----------

The RTL was frozen with the commit that added this section. Any later RTL
change needs a reason from a report, a review or a failing test.

Changes after the freeze:

=================================  =====================================================
Change                             Reason
=================================  =====================================================
``clk_axi_phase`` sampled in a     The sign-off command's port register skew on the
port register ahead of the         routed base top: the divider, then the port register
divider                            of ``clk_axi_phase``, was clocked 297 ps before the
                                   mean at SS against at most 42.4 ps
Register address bits [1:0]        Reads and writes at an address with bits [1:0] set
ignored in the decode              answered SLVERR, against the interface's register map
``req_ready`` cleared from the     A request was taken at the edge that cleared the
``rst_n`` port, the AXI channels   request pipeline, AXI addresses were taken while the
reset from ``s_axi_aresetn``, and  register block's ``clk`` side was in reset, and
the register block's ``clk`` side  ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high in
entering reset after the AXI       the second ``clk_axi`` cycle of an AXI reset; the
readies fall                       requirements allow no transfer into logic in reset
Write-buffer space counted from    32 fills took 33 cycles at eight banks and up to 41
the banks' retirement rule, and    at four, against one sector a cycle, because credits
a forwarded landing entry read     waited for retirement reports and forward passes
one stage earlier
Bank mapping for 5 to 7 banks      The size parameter is accepted from 4 to 8; at 5 to
and a size check at elaboration    7 banks fills were written to the wrong banks
Base revision: no read pass while  A hit on a sector filled 72 cycles earlier, whose
the head waits for a buffered      writes had waited behind reads of every bank of its
sector                             partition, returned in two beats against the
                                   interface's one-beat rule
No read pass while a landing-      In the final revision a hit on a sector filled about
queue sector has waited 32         95 cycles earlier, which reads of its banks had kept
cycles for write-buffer space      in the landing queue, returned in two beats against
                                   the interface's one-beat rule
=================================  =====================================================
