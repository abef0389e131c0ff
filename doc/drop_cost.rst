Cost of the final RTL drop
==========================

In the final revision a read whose row matches a buffered write takes its
data from the bank's write buffer, and the bank arbiter no longer retires
that write first. The change lies in the bank partition and in the
scheduler's view of a buffered sector. It adds no pins, and both revisions
are laid out in the same block outline, partition outlines and pin set.

Figures come from synthesis (runs/README.rst) and from the whole sign-off
runs named under each table. The ``make signoff`` from a clean checkout
of 6a2cb1e gave the same sign-off figures at every level and revision.
Every slack through a macro rests on its typical-only timing view with a
10% derate, so it is an estimate.

Area
----

Synthesis at SS in ``make signoff`` at 6a2cb1e, from the flow's synthesis
reports. Cells include the macros and the clock gates, the top counts each
partition as one cell, and logic area leaves out the macros:

============  ===============  =======  =======  ======
Level         Figure           Base     Final    Change
============  ===============  =======  =======  ======
``tl1_bank``  cells            25,650   30,306   +18.2%
``tl1_bank``  registers        5,157    5,181    +24
``tl1_bank``  clock gates      28       28       none
``tl1_bank``  logic area, um2  4,088.8  4,509.1  +10.3%
``tl1_tag``   cells            65,880   65,880   none
``tl1``       cells            44,469   44,491   +22
block         cells            212,949  231,595  +8.8%
============  ===============  =======  =======  ======

The added logic selects a matched write-buffer entry's data into each
bank's read register and registers which entry matched. The block grows by
8.8% in cells against the specification's estimate of about 8%, nearly all
of it in the four bank partitions (18,624 cells).

After layout, from the whole sign-off runs of the bank partition at
58aac55:

=================================  ========  ========  ======
Bank partition figure              Base      Final     Change
=================================  ========  ========  ======
outline, um2                       21,009.8  21,009.8  none
standard cell area, um2            5,365.3   6,045.2   +12.7%
free-area utilization, placed      55.1%     61.6%     +6.5
free-area utilization, routed      56.8%     64.0%     +7.2
wire length, um                    579,515   714,919   +23.4%
power at the workload, mW          70.4      72.1      +2.4%
=================================  ========  ========  ======

The specification plans 54% (base) and 58% (final) of the free area. The
placed figures come from ``make check-floorplan``, the routed ones from the
flow's final report, which counts the clock tree and the repair buffers.
The final revision fills the bank outline more densely and routes in it
without overflow, so the drop needs no larger outline.

Slack
-----

Bank partition, whole sign-off runs at 58aac55, in ps:

===============  =======  =======  ======
Check            Base     Final    Change
===============  =======  =======  ======
setup SS, func   +58.5    +53.1    -5.4
setup SS, shift  +1,456   +1,880   +424
hold FF, func    +3.3     +3.2     -0.1
hold FF, shift   +3.3     +3.2     -0.1
===============  =======  =======  ======

The worst setup path of both revisions starts at an input port whose
budget sets its slack (``wr_sector`` in the base revision, ``ps_lane_word``
in the final one). The worst path between registers is a bank's read data
to the texel select in both, with +65.4 ps (base) and +73.1 ps (final), so
the write buffer's read port made no internal path worse than before.

Top level, whole sign-off runs of the base top on the layout of bafcf9f and
of the final top on that of 8a159dc, in ps:

===============  =======  =======  ======
Check            Base     Final    Change
===============  =======  =======  ======
setup SS, func   +9.4     +6.4     -3.0
setup SS, shift  +886.5   +946.2   +59.7
hold FF, func    +3.0     +4.1     +1.1
hold FF, shift   +3.0     +4.1     +1.1
===============  =======  =======  ======

The worst setup path of both tops runs from an upper bank partition's
texel output, through its repeater in the channel, to the lane merge
(``tex_data[428]`` in the base top, ``tex_data[619]`` in the final one).
The drop does not touch that path's logic, so the 3 ps between the
revisions lie in the two layouts of the bank partition and of the top. Both
worst hold ends are scan paths between FIFO head registers and their
neighbours on the chain.

=================================  ==========  ==========  ======
Block figure                       Base        Final       Change
=================================  ==========  ==========  ======
power at the workload, mW          459.5       467.5       +1.7%
top standard cell area, um2        10,581.9    10,690.3    +1.0%
top wire length, um                1,974,531   1,979,190   +0.2%
static IR drop, top rail           0.47%       0.55%       +0.08
=================================  ==========  ==========  ======

The power covers the whole block. Of it, 428.4 mW (base) and 435.2 mW
(final) are the partitions', as their own runs give them, and the rest is
the top's own logic.

Flow
----

The drop needed no change to the flow, the constraints or the floorplan.
Both revisions are built by the same scripts with ``REV`` set, in the
same outlines and with the same pins. The final top alone needed the
ECO's clock pin repeater at the ``clk_axi`` divider
(runs/tl1_top_clock_pin_slew.rst), whose clock wire is longer there
because the clock tree hung the divider's buffer at another node.
