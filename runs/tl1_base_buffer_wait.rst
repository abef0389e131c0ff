Base top: the head's wait for buffered sectors
==============================================

In the base revision a read of a bank always wins over its buffered write,
and the scheduler treated a sector in a write buffer as not readable while
it issued the head's other cells. Under a stream of reads of every bank of
a partition, a fill's bank writes waited as long as the stream went on,
and a one-beat hit on that sector with lines in other partitions came out
in two beats (24 lanes, ``tex_mask`` 0xdddddddd, then 8). Since 462eeb6 the
fill table reports its buffered entries, and the scheduler issues no read
pass while the head waits for one of them (microarchitecture, "Bank
partition"). No bank is then read, so the writes retire in the next cycles
and the head returns in the passes of its bank conflicts alone.

The review test's case for it (verification plan, "Where requests meet")
failed on the RTL before the change at every seed tried: seeds 1 to 4 and
6 at eight banks, 6, 12 and 13 at five and 6 at six, each with the first
variant's request in two beats. After it, ``make bench`` passed in both
revisions at eight, six and four banks, and the review test at five banks
for seeds 6, 12 and 13.

Only the top's fill table and scheduler change, and only in the base
revision. The final revision ties the new signal to zero, and its top's
synthesized netlist is byte-identical to that of f7d8f80, so the final top
and all partitions keep their signed-off layouts. The base top grows from
44,883 to 45,447 cells in synthesis, with 32 more registers.

First layout
------------

The base top was laid out again from synthesis on four threads, with the
partitions' views unchanged. Its texel paths from ``u_bank1`` came out of
detailed routing 34 ps worse than in the layout of f7d8f80 (ECO input
-12.9 ps against +21.2 ps). The first ECO round sized 37 cells and put
strong buffers at seven of ``u_bank1``'s texel pins. The second round read
-12.1 ps, and its setup repair sized 50 cells to +5.2 ps. For the last
0.8 ps under its 6 ps margin it then added 2,253 buffers, which took the
worst end to +9.2 ps by its own reading, and 1,734 nets were routed again.

Routed again through the south band, texel wires among them detoured. One
hop between two inverters 32 um apart (``rebuffer65868`` to
``rebuffer65869``) ran down to the band's lowest tracks and 58 um west
and back, with 462 ps of slew and 154 ps of wire delay. ``make
signoff-routed-tl1-base`` on that layout failed setup:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1701 s
           fail setup/func/SS: -0.14839 ns (at least 0), u_bank1/tx_data[581] to u_merge.tex_data[581]$_DFF_P_/D; 23 of 26847 endpoints miss, by 1.099 ns in all

A third round with the same repair read -148.5 ps, sized 4,798 cells and
added 704 buffers, and routed 11,068 nets again. The flow's final report
then read -94.7 ps at other texel ends and -67.8 ps of hold at FF, so the
rounds were not converging and the run was stopped. With buffering turned
off alone, the repair's buffering step still resized 6,405 cells and added
84 buffers in the second round, and that run was stopped as well.

Fix
---

The ECO rounds' setup repair now sizes cells a few at a time and adds no
buffers (the tool settings' ``eco_setup_repair``), since on the routed
layout every new buffer brings wires that the router has to find room for
in the crowded band. A third round runs on the second round's layout. The
final top's rounds never reach the repair, and its routed DEF is
byte-identical with the third round.

=====================================  ===========  ===========
Stage, base top                        First        Fixed
=====================================  ===========  ===========
placement                              +13.5        +13.5
global route                           -120.0       -120.0
detailed route (``5_route``)           +13.0        +13.0
ECO input, round 1                     -12.9        -12.9
ECO input, round 2                     -12.1        -12.1
ECO input, round 3                     --           +7.1
nets routed again, round 2             1,734        217
final report, setup at SS              -141.1       +10.5
final report, hold at SS               +13.8        +13.9
cells after routing                    75,703       73,449
SLVT share after routing               18.8%        14.9%
router violations                      0            0
=====================================  ===========  ===========

Slack is the WNS in ps at SS. Placement, global route and the final
report are the flow's own timing on the router's extraction. The ECO rows
are the flow's timing on the sign-off command's parasitics of the layout
that the round starts from. The third round of the fixed run mended one
hold end at 3.0 ps with one buffer and routed two nets again.

Sign-off
--------

The sign-off command's whole run of the fixed layout passed every check
but ``levels``, which found the partitions' reports older than the RTL
change; the partitions' runs on the present RTL then passed, and so did
the ``levels`` check run alone (:doc:`signoff_runs`, "Base top of
462eeb6"). Compared with the base top of f7d8f80:

==========================  ===================  ===================
Figure, base top            f7d8f80              462eeb6
==========================  ===================  ===================
setup at SS                 +44.7                +7.2
hold at SS / TT / FF        +13.7 / +7.5 / +3.1  +11.1 / +6.3 / +3.0
flat setup at SS            +48.4                +0.7
flat hold at FF             +2.6                 +2.6
clock pin slew at TT        40.2 ps              38.6 ps
port register skew          28.4 ps              25.5 ps
IR drop, top rail           0.47%                0.54%
power at the workload       462.2 mW             459.9 mW
SLVT share after routing    28.7%                14.9%
==========================  ===================  ===================

The worst setup end is again a texel register fed from ``u_bank1``
(``u_merge.tex_data[858]``), and flat timing's worst is the ``tex_credit``
port into the scheduler's credit register. Slack is in ps. The base top
keeps much less setup margin than before, since its texel wires from
``u_bank1`` still come out of detailed routing slower than placement
expects, and the ECO now mends them by sizing alone.
