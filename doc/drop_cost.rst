Cost of the final RTL drop
==========================

In the final revision a read whose row matches a buffered write takes its
data from the bank's write buffer, and the bank arbiter no longer retires
that write first. The change lies in the bank partition and in the
scheduler's view of a buffered sector. It adds no pins, and both revisions
are laid out in the same block outline, partition outlines and pin set.

Figures come from synthesis and from the whole sign-off runs of the
``make signoff`` from a clean checkout of f7d8f80, and for the base top
and for power from the whole runs of every level on the RTL of 462eeb6
(runs/signoff_runs.rst). Every slack through a macro rests on its typical-only timing view with a
10% derate, so it is an estimate.

Area
----

Synthesis at SS, from the flow's synthesis reports. Cells include the
macros and the clock gates, the top counts each partition as one cell, and
logic area leaves out the macros:

============  ===============  =======  =======  ======
Level         Figure           Base     Final    Change
============  ===============  =======  =======  ======
``tl1_bank``  cells            25,650   30,306   +18.2%
``tl1_bank``  registers        5,157    5,181    +24
``tl1_bank``  clock gates      28       28       none
``tl1_bank``  logic area, um2  4,088.8  4,509.1  +10.3%
``tl1_tag``   cells            65,880   65,880   none
``tl1``       cells            45,447   45,129   -318
block         cells            213,927  232,233  +8.6%
============  ===============  =======  =======  ======

The added logic selects a matched write-buffer entry's data into each
bank's read register and registers which entry matched. The block grows by
8.6% in cells against the specification's estimate of about 8%, all of it
in the four bank partitions (18,624 cells). The final top is smaller than
the base top, whose scheduler holds the head's read passes while a sector
waits in a write buffer.

After layout, from the whole sign-off runs of the bank partition:

=================================  ========  ========  ======
Bank partition figure              Base      Final     Change
=================================  ========  ========  ======
outline, um2                       21,009.8  21,009.8  none
standard cell area, um2            5,365.3   6,045.2   +12.7%
free-area utilization, placed      55.1%     61.6%     +6.5
free-area utilization, routed      56.8%     64.0%     +7.2
wire length, um                    579,515   714,919   +23.4%
power at the workload, mW          70.2      72.2      +2.8%
=================================  ========  ========  ======

The specification plans 54% (base) and 58% (final) of the free area. The
placed figures come from ``make check-floorplan``, the routed ones from the
flow's final report, which counts the clock tree and the repair buffers.
The final revision fills the bank outline more densely and routes in it
without overflow, so the drop needs no larger outline.

Slack
-----

Bank partition, whole sign-off runs, in ps:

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

Top level, whole sign-off runs, in ps:

===============  =======  ========  ======
Check            Base     Final     Change
===============  =======  ========  ======
setup SS, func   +7.2     +48.7     +41.5
setup SS, shift  +995.9   +1,071.3  +75.4
hold FF, func    +3.0     +3.0      0.0
hold FF, shift   +3.0     +3.0      0.0
===============  =======  ========  ======

The base top's worst setup path runs from an upper bank partition's texel
output, through its repeater in the channel, to the lane merge
(``tex_data[858]``). The final top's runs inside the register block, on the
pass counter's carry chain, so its texel paths have more than +48.7 ps.
The drop does not touch either path's logic, so the 41.5 ps between the
revisions lie in the two layouts of the top, whose texel wires from
``u_bank1`` detour through the south band by different amounts
(runs/tl1_base_buffer_wait.rst). The worst hold ends of both tops are scan
paths into the scheduler's pass register and between FIFO head registers.

=================================  ==========  ==========  ======
Block figure                       Base        Final       Change
=================================  ==========  ==========  ======
power at the workload, mW          459.0       469.8       +2.4%
top standard cell area, um2        10,791.0    10,948.4    +1.5%
top wire length, um                1,985,600   1,961,618   -1.2%
static IR drop, top rail           0.54%       0.48%       -0.06
=================================  ==========  ==========  ======

The power covers the whole block. Of it, 427.6 mW (base) and 435.6 mW
(final) are the partitions', as their own runs give them, and the rest is
the top's own logic.

Flow
----

The drop needed no change to the flow, the constraints or the floorplan.
Both revisions are built by the same scripts with ``REV`` set, in the
same outlines and with the same pins. The ECO's clock pin repeater
(runs/tl1_top_clock_pin_slew.rst) lists no pin in either top of the
present layout (worst 43.8 ps at TT in the base top, 38.1 ps in the final
one).
