Integration
===========

TL1 is delivered as a hard block, one for each streaming multiprocessor
and 128 on the chip. The address unit abuts its north edge and the filter
its south edge. L2 is reached through the cluster's L2 interface on the
west edge, and an AXI4-Lite master on the east edge reads and writes the
registers. The ports and their protocols are specified in the interface
specification (:doc:`interface`). The rules below are those that the chip
must keep when it places, connects, clocks, resets, powers and tests the
block.

Views
-----

The hand-off views of a revision are rebuilt by ``make views REV=base`` or
``make views REV=final`` and gathered in ``build/<rev>/views/``. The goal
first runs the flow of the top and its partitions, in which only stages
whose inputs changed run again, so the views always come from the routed
databases of the checkout. ``manifest.csv`` in the folder lists every file
with its size, SHA-256, source, script, make goal and flow stage, and the
commit of the run and whether its tree was clean.

====================================  =============================================
File                                  Content
====================================  =============================================
``tl1.gds``                           the block's layout with the partitions merged
                                      in
``tl1.lef``                           outline, pins, supply straps on M7 and
                                      obstructions on M1 to M7
``tl1_SS.lib``, ``tl1_TT.lib``,       timing model in func mode, one for each
``tl1_FF.lib``                        corner
``tl1_shift_SS.lib``,                 timing model in shift mode, one for each
``tl1_shift_TT.lib``,                 corner
``tl1_shift_FF.lib``
``tl1.v``                             the top's routed netlist, with ``u_tag`` and
                                      ``u_bank0`` to ``u_bank3`` as instances of the
                                      partitions
``tl1_bank.v``, ``tl1_tag.v``         the partitions' routed netlists
``tl1_SS.spef``, ``tl1_TT.spef``,     the top's parasitics from the sign-off
``tl1_FF.spef``                       command's extraction
``tl1.func.sdc``, ``tl1.shift.sdc``   the block's constraints, one file for each
                                      mode
``tl1_bank.lef``,                     the bank partition's abstract and timing
``tl1_bank_SS.lib`` to ``_FF.lib``    views, as the top reads them
``tl1_tag.lef``,                      the tag partition's abstract and timing
``tl1_tag_SS.lib`` to ``_FF.lib``     views, the same in both revisions
====================================  =============================================

The block's timing views are written from the routed top, one session for
each mode and corner, since with several corners loaded the fast view
takes the slow delays. A partition's views are written the same way by
``make abstracts LEVEL=tl1_bank REV=<rev>`` (or ``LEVEL=tl1_tag``) beside
its database, where the top's flow and sign-off read them.

======  ===========================  ==========================================
Corner  Conditions                   Use
======  ===========================  ==========================================
SS      0.63 V, 100 C                setup and hold, both modes
TT      0.70 V, 25 C                 typical view, not signed off
FF      0.77 V, 0 C                  setup and hold, both modes
======  ===========================  ==========================================

The kit's extraction rules have one RC corner, so the three SPEF files are
the same extraction. The constraint files source the sign-off command's
``sdc.tcl``, which counts the port budgets from the mean clock arrival at
the port registers (see "Clocks"), so a chip run must provide it or set
the same budgets from its own clock arrivals.

Each timing view models the block at its ports:

- The clock tree is built and propagated. The ``clk`` pin carries the
  tree's earliest and latest insertion delay, and every arc counts from the
  ``clk`` pin through the tree.
- The wires are the extracted ones: the sign-off command's extraction for
  the block, the router's for each partition.
- Each input has setup and hold checks and each output a clock-to-output
  arc, as tables of input slew and output load, so that the chip's own
  drivers and loads apply.
- The scan enable is left free in both modes, so ``scan_en``, ``scan_in``
  and ``scan_out`` have arcs in the func views too.
- The input checks carry the constraints' derates (5% on every cell and
  10% on the SRAMs). The clock-to-output arcs and the insertion delays are
  nominal, so a chip run derates them once with its own setting.

They leave out the following:

- The port drivers. The views are written from the constraints without
  their ``set_driving_cell`` line, which would otherwise be counted into
  every arc.
- Paths that begin and end inside the block. Their timing is signed off
  with the block.
- The divide-by-two of ``clk_axi``. The AXI ports' arcs refer to ``clk``,
  so in func mode a chip run must give paths to and from them the two
  ``clk`` periods of ``clk_axi`` (a multicycle path of two for setup and
  one for hold).
- ``test_mode``, which is held by case analysis in each mode and has no
  arc, and the unread inputs ``s_axi_wdata[31:2]`` and
  ``s_axi_wstrb[3:1]``.
- Power, noise and crosstalk. The Liberty area is that of the cells, and
  the LEF gives the outline.

The SRAM macros have only a typical timing view, which the views use at
every corner with the 10% derate. Figures that pass through a macro are
therefore estimates.

The partitions' views serve both modes at the top. A partition's
``test_mode`` input drives nothing and its ``clk`` comes straight from the
top's, so its ports see the same logic in shift as in func mode. Their
wires come from the router's extraction, which leaves out the vias'
resistance that the sign-off command's extraction adds.

Outline and pins
----------------

The outline is a rectangle of 434.16 x 387.18 um (168,097 um2, aspect
1.12), fixed at RTL freeze for the final revision's content. Both
revisions have this outline, the same pins and the same partition
placement (:doc:`plan`).

=====  ==========================  ===============================  ===========
Edge   Ports                       Neighbour                        Clock
=====  ==========================  ===============================  ===========
North  ``req_*``                   address unit, abutted            ``clk``
South  ``tex_*``                   filter, abutted                  ``clk``
West   ``fill_*``, ``miss_*``      L2 interface, across the         ``clk``
                                   cluster
East   ``s_axi_*``                 AXI4-Lite master                 ``clk_axi``
=====  ==========================  ===============================  ===========

The clock, reset and test pins (``clk``, ``clk_axi_phase``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``) have no fixed
edge. The LEF gives their positions. The block routes on M1 to M7 over its
whole outline, so chip wiring can cross it only above M7.

Clocks
------

``clk`` is the only clock input. It runs at 847 ps in functional
operation and at 5 ns in scan shift.

``clk_axi_phase`` is the cluster's divide-by-two phase. The cluster drives
it high and low in alternate ``clk`` cycles, and it is timed as a ``clk``
input with the 340 ps budget. The block samples it on every rising edge
of ``clk`` and drives ``clk_axi`` from the inverse of the previous sample,
so ``clk_axi`` rises at the ``clk`` edge that ends a cycle in which
``clk_axi_phase`` was high. The AXI master must derive its own clock
from the same phase. The phase must keep toggling while either reset is
low, because ``clk_axi`` runs from it and the AXI side's reset is
synchronous.

``clk_axi`` is generated inside the block and is not a pin. A port
register samples the phase, a flip-flop without reset takes its inverse,
and a test multiplexer and a clock buffer follow. The SDC defines ``clk_axi`` at the buffer's output as ``clk``
divided by two. Paths between ``clk`` and ``clk_axi`` are synchronous and
timed, and no crossing has a synchronizer.

The scan clock is ``clk``. In shift mode ``test_mode`` switches the
multiplexer to pass ``clk`` as ``clk_axi``, so every flip-flop on the
chains shifts on ``clk``.

The port budgets are counted from the mean clock arrival at the block's
port registers. The chip's clock tree must therefore deliver ``clk`` to
the neighbours' port registers at the same time as to the block's. The
Liberty views give the insertion delay from the ``clk`` pin to the block's
port registers. The same holds for the AXI master's clock against
``clk_axi``.

Inside the block the registers on the two sides of a partition pin need not
be clocked together. The texel select registers of a bank partition stand
behind its clock gates, later than the partition's mean. The lane merge's
registers take the partitions' outputs over wires that cross a partition on
M7 and drive ``tex_data``, ``tex_mask``, ``tex_valid`` and ``tex_last``
directly, so they are the south port's registers and the port register skew
bar of 42.4 ps applies to them. The ``tex_data`` registers, behind the lane
merge's output clock gate, are clocked about 20 ps after the mean, inside
that bar. The texel paths lose part of their cycle to the skew across the
partition pins, and the later clock wins 20 ps of it back. No skew bar
applies to the texel select registers, and flat timing of the top with its
partitions decides the texel paths at every corner and mode, on the sign-off
command's extraction of every level.
``make check-port-skew`` reports the skew across each partition pin.

Resets
------

Both resets are synchronous and active low, so each needs its clock
running for its whole length.

==================  ============  ==================  ==================================
Reset               Clock         Minimum length      Clears
==================  ============  ==================  ==================================
``rst_n``           ``clk``       16 ``clk`` cycles   all state on ``clk``, including the
                                                      cache contents, the credit counts
                                                      and the event counters
``s_axi_aresetn``   ``clk_axi``   4 ``clk_axi``       the AXI slave's channel state
                                  cycles
==================  ============  ==================  ==================================

At power-up ``clk`` is started, ``clk_axi_phase`` toggles, and both resets
are held low for at least their minimum lengths. ``clk_axi`` follows the
phase from the second rising edge of ``clk``, and the length of
``s_axi_aresetn`` counts from the first ``clk_axi`` edge after it. The
resets can be released in either order. The AXI port takes no address or
data from ``clk_axi`` cycle 3 of an ``rst_n`` reset, and none from cycle 1
of an ``s_axi_aresetn`` reset, whose first handshake it ignores. A reset of
``s_axi_aresetn`` alone leaves the cache and the counters as they are. The
interface specification (:doc:`interface`, "Resets") gives the cycles in
which each port is closed.

Cycle 1 below is the first cycle in which ``rst_n`` is sampled high again
after a reset.

==========  ===================================================================
Cycle       Event
==========  ===================================================================
1 to 3      ``req_ready``, ``tex_valid``, ``miss_valid`` and ``fill_credit``
            are low, and ``fill_valid`` and ``tex_credit`` are ignored.
4           Every credit counter of the block is out of reset. ``req_ready``
            is still low.
5           ``req_ready`` may rise.
5 or 6      The AXI port accepts again from the ``clk_axi`` cycle that
            begins here, in cycle 5 or 6 with the phase of ``clk_axi``,
            unless ``s_axi_aresetn`` is still low.
8           The filter may send its first ``tex_credit``.
16          The block may send its first ``fill_credit``. The L2 interface
            must be counting by then.
==========  ===================================================================

``rst_n`` also resets the address unit, the L2 interface and the filter's
credit logic, which the chip must drive from the same reset. They must
ignore ``tex_valid``, ``miss_valid`` and ``fill_credit`` in the first two
cycles of the reset. A reset of ``rst_n`` cancels every miss that L2
accepted before it. No fill for such a miss may arrive after ``rst_n``
falls, and a fill that arrives while the block is in reset is ignored and
returns no credit.

Credits
-------

The L2 interface counts fill credits from zero after ``rst_n``. The block
sends exactly eight ``fill_credit`` pulses after a reset, and then one for
every sector that leaves its landing queue and for every dropped fill. L2
may send a fill only while it holds a credit. A fill whose ``fill_id`` is
not outstanding is dropped, returns its credit and is counted in
``STATUS``.

The filter grants texel credits, and the block holds at most 63. The credit
round trip inside the block is nine cycles. A filter that returns each
credit within three cycles of the beat that freed it must therefore grant
at least 12 credits for one beat a cycle. With fewer credits the block
works at a lower rate.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
M7 straps (0.288 um wide, a VDD and VSS pair every 5.4 um), to which the
chip connects its grid from above. The partitions
carry their supply on M6 straps that the M7 straps join, and each macro
has M5 straps across its M4 supply pins.

The static IR-drop limit is 2.5% of the supply on each rail, counted from
the block's supply pins. It is shared as 1.0% at the top and 1.5% inside
each partition. The chip's own drop up to the block's straps comes on top
of this and belongs to the chip's budget. The limit is checked with 4 mW
for each of the 32 ``fakeram_256x128`` macros and 1.5 mW for each of the
21 128x64 macros. The block's power has not been measured yet.

Scan
----

The block has 60 scan chains, each of at most 2,000 flip-flops, which
start at ``scan_in`` and end at ``scan_out``. Every flip-flop is on a chain
except the ``clk_axi`` divider (``u_clock.phase_q``), which in test mode
drives nothing. The chains are stitched after placement, so the RTL ties
``scan_out`` low and only the netlist carries the chains, whose lengths
``make check-scan`` reports.

================  ==========  ===============
Bits              Chains      Level
================  ==========  ===============
[11:0]            12          top
[27:12]           16          ``u_tag``
[35:28]           8           ``u_bank0``
[43:36]           8           ``u_bank1``
[51:44]           8           ``u_bank2``
[59:52]           8           ``u_bank3``
================  ==========  ===============

In shift mode every clock gate is held open by ``scan_en``, which is its
test enable. Only the two modes below are timed.

=======  =========  ============  =============  ===========
Mode     ``clk``    ``clk_axi``   ``test_mode``  ``scan_en``
=======  =========  ============  =============  ===========
func     847 ps     1,694 ps      0              0
shift    5 ns       ``clk``       1              1
=======  =========  ============  =============  ===========

Revisions
---------

Two revisions are delivered, base and final. Both are built from one tree,
and the revision is selected at build time with ``REV=base`` or
``REV=final``. They share the block's outline, its pins and the partition
outlines, so the chip can take either without a change to its floorplan or
routing. The final revision changes only the bank partition and the bank
scheduler. A read of a sector that is still in a write buffer takes the
buffer's data instead of waiting for the write to retire, which changes
when beats leave but not what they carry. Software can tell the revisions
apart by the ``ID`` register, which reads 0x544C_0008 in the base revision
and 0x544C_0108 in the final one.

Port budgets
------------

The neighbours must be designed against the budgets below. For an input
the neighbour's share runs from its clock edge to the block's pin. For an
output it runs from the block's pin to the neighbour's register, including
its setup time. The block keeps the rest of the period less the 25 ps
setup uncertainty.

=========================  =============  ===============  ================
Ports                      Clock          Neighbour's      Block's share
                                          share
=========================  =============  ===============  ================
``req_*``                  ``clk``        340 ps           482 ps
``tex_*``                  ``clk``        340 ps           482 ps
``fill_*``, ``miss_*``     ``clk``        465 ps           357 ps
``s_axi_*``                ``clk_axi``    850 ps           819 ps of
                                                           1,694 ps
other ports                ``clk``        340 ps           482 ps
every port, shift mode     ``clk``        2,000 ps         2,975 ps of
                                                           5,000 ps
=========================  =============  ===============  ================

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
into a 5 fF load. A neighbour must drive no weaker and load no more. The
block's hold checks take the minimum external delay on every port as zero,
so they hold for any neighbour whose clock arrives with the block's.
