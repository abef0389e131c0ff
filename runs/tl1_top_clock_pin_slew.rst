Clock pin slew of the clk_axi divider, final top
================================================

The whole sign-off run of the final top on the layout of bafcf9f failed one
item of the clocks check, the slew at the ``clk_axi`` divider's clock pin at
TT:

.. code-block:: text

   OPEN  clocks       11 of 13 items passed, 9488 s
           fail slew/func/TT: 65.359 ps (at most 60), u_clock.phase_q$_DFF_P_/CLK; 1 of 11860 pins over
           fail slew/shift/TT: 65.359 ps (at most 60), u_clock.phase_q$_DFF_P_/CLK; 1 of 11860 pins over

The clock tree stage clocks the divider early, on a buffer of its own
(``clkbuf_branch_0``, BUFx12f) that hangs at the tree node whose arrival
suits the divider. In the final top that node's driver stands at (236.8,
340.2) um and the divider at (330.8, 379.1) um, so the buffer drives
133 um of M6 and M7 to one clock pin. The wire sets the edge: 65.4 ps at TT
and 70.5 ps at SS on the sign-off command's parasitics. In the base top the
same wire is 94 um long and passes. The worst clock pin of the base top is
a clock gate of the FIFO head, 59.1 ps at TT.

A second buffer beside the divider, placed in the clock tree stage, was
tried first. The tree around it changed, and after the ECO the flow's
timer on the sign-off parasitics gave -20.9 ps of setup at
``scan_out[19]``, so it was taken back.

Fix
---

The fix is made on the routed database, in the ECO stage, so that the
clock tree and the routing stay as they are:

* ``5_5_clock_slew_func`` and ``5_5_clock_slew_shift`` read the sign-off
  command's TT parasitics of the rerouted layout with each mode's
  constraints, and list every clock pin of a register or clock gate over
  60 ps. A partition's clock pin is left out, since it feeds the
  partition's own tree, whose latency the partition's view gives for that
  slew. Both modes list the divider alone (1 of 11,884 pins) in the final
  top.
* ``5_5_eco`` puts a repeater of the driving buffer's size halfway along
  the wire to each listed pin, ahead of setup repair, and routes both
  halves again with the other changed nets.

Results on the sign-off command's parasitics of the new final layout
(``signoff run --only parasitics``), read by the flow's timer with the
partitions' views. Before the fix, setup and hold are those of the whole
run of bafcf9f, and the other figures are read in the same way on the
rerouted database ahead of the ECO, whose clock tree is the same.

===================================  =================  ================
Figure                               Before (bafcf9f)   After (8a159dc)
===================================  =================  ================
divider clock pin slew, TT           65.4 ps            21.2 ps
divider clock arrival, SS            157.7 ps           184.9 ps
setup, func SS                       +6.4 ps            +6.2 ps
hold, func and shift FF              +4.1 ps            +4.1 ps
clk_axi to clk, setup SS             +225.2 ps          +211.7 ps
clk_axi to clk, hold FF              +22.6 ps           +29.6 ps
clk to clk_axi, setup SS             +351.5 ps          +362.7 ps
clk to clk_axi, hold FF              +94.0 ps           +85.4 ps
===================================  =================  ================

The repeater clocks the divider 27 ps later at SS, and its sharper edge
shortens the divider's clock-to-output, so the ``clk_axi`` registers move
by about 12 ps. The paths between the two clocks have room for it. The
base top lists no clock pin (worst 59.1 ps, a clock gate of the FIFO head),
and the flow at 8a159dc rebuilds its DEF and GDS unchanged.

The whole sign-off run of the final top on this layout passes every
check (runs/signoff_runs.rst):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 8110 s
   SIGNOFF PASS tl1-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its worst register clock pin is 39.0 ps at TT, setup +6.4 ps at SS and
hold +4.1 ps at FF. The sign-off command judges the clock pins of
registers alone; the ECO's list also takes in the clock gates, of which
the base top's FIFO head gates stand within 1 ps of the limit.
