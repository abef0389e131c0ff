Top, repeaters between the bank rows and the sign-off ECO
=========================================================

The whole sign-off runs of both tops (b7843a3 and 3ec2f07) left 132 to 168
pins over the slew limit of 320 ps at SS, up to 531 ps. The sign-off
extraction gives a straight M7 piece one resistor with its coupling at the
far node, and about 430 nets ran 280 um from the north band to the south
band with nothing between their ends (runs/tl1_top_grid_and_extraction.rst).
Most came from the forward path's sector register in the north band into
the forward select in the south band.

Repeaters in the channel between the bank rows
----------------------------------------------

The macro halo of the top is now 0.5 um north and south of each partition
(was 2.5 um), which leaves 14 rows in the 5 um channel between the bank
rows. Before global placement ``flow/tl1/bands.tcl`` finds every net whose
driver stands in one band and some of whose loads stand in the other, and
gives those loads a repeater (``BUFx6f``) of their own. The repeaters are
the members of an exclusive region over the channel during global
placement, which sets each one's x. Global placement then ends, the
repeaters are fixed at the nearest free site of the channel, and the region
is taken away. Chains stitched from band to band get a repeater the same
way (``flow/tl1/scan.tcl``). A partition's clock buffer still stands in
the band on the clock port's side, not in the channel.

========================================  ================  ================
Figure                                    Base              Final
========================================  ================  ================
nets from band to band                    399 (+3 chains)   398 (+5 chains)
cells fixed in the channel                797               797
flow setup / hold at SS                   +10.6 / +20.2 ps  +10.4 / +15.3 ps
flow slew misses                          0                 0
flow router violations                    0                 0
========================================  ================  ================

The repeaters and the buffers that timing-driven placement put behind them
make the 797 cells. Placement slack was unchanged (-185.6 ps at ``3_place``
against -187.7 ps before, ideal clocks).

A first run kept the channel a fence to the end. The repair buffers on the
wire into a repeater could then not stand beside it, were legalized into
the other band, and made new crossings that the chain stage repeated once
more (``tex_credit`` went through two repeaters). The clock buffers of the
lower partitions, whose clock pins face the channel, were pushed out of it
to the south band and the channel's east end, and one branch drove 64 fF
with 363 ps of slew. Setup at SS was -58.5 ps. The fence now holds only
during global placement, and the clock buffers skip the rows between the
bank rows.

Sign-off on the layouts of c88e892
-----------------------------------

The sign-off command's slack and electrical checks (``--only
slack,electrical,clocks``, stopped before the clocks check ended):

=========================  =============================  =============================
Check                      Base                           Final
=========================  =============================  =============================
setup, func SS             -4.9 ps, 1 end                 -0.2 ps, 1 end
hold, func FF              +2.5 ps                        +4.1 ps
slew over the limit, SS    2 pins, up to 359.8 ps         7 pins, up to 381.1 ps
=========================  =============================  =============================

Every slew miss left is on a wire across a partition between a partition
pin and its repeater in a band. Most such wires run 137 um straight on
M7 (1,884 ohm on ``pin_wire_u_bank0_tx_data_500_``); the ones that miss
turn on M2 and M4 in the crowded top rows of the south band
(``pin_wire_u_bank0_tx_data_783_``: 28 um of M2 and 24 um of M4, 4,395
ohm). The setup miss is the texel path from ``u_bank1/tx_data[998]``
through its repeater to the lane merge.

The sign-off command adds each via's resistance from the technology LEF to
the extraction. The flow's timer on that SPEF gives -4.5 ps on the
setup end, and +15.5 ps on openroad's extraction of the same DEF with the
same rules but no via resistance. Long nets reach their M7 through a stack
of vias at each end.

The ECO stage
-------------

The top's flow now ends its routing with an ECO on the sign-off command's
own parasitics (``signoff run --only parasitics`` on the DEF of
``5_4_reroute``):

- hold ends under 3 ps at FF in func and in shift, listed by the flow's
  timer on the FF SPEF with each mode's constraints as the sign-off command
  reads them (``flow/hold_ends.tcl``);
- in one session at SS on the SS SPEF (``flow/eco.tcl``): a strong buffer
  at the partition pin of every wire over its slew limit, setup repaired to
  6 ps by sizing and buffering without moving cells, a delay buffer ahead
  of each listed hold end, and every net whose cells changed or moved
  routed again.

Trials on the base top's routed database:

- With a hold margin of 8 ps on openroad's extraction, 147 ends took one
  buffer each. Extracted again, 4 ends stayed under 8 ps, none under
  7.8 ps, with no router violation.
- With the sign-off parasitics: 2 slew buffers, 1 cell sized (setup from
  -4.5 to +6.8 ps in the flow's timer), 2 hold buffers, 178 nets routed
  again, no router violation.

Whole runs
----------

Both tops of bafcf9f had whole sign-off runs (runs/signoff_runs.rst). On
both, setup and hold are met at every corner and mode, no pin is over its
slew or capacitance limit, and IR drop, DRC, LVS and routing pass. The
port register skew passes in both modes now that the ``clk_axi`` divider
is off the chains.

=========================  ================  ================
Figure                     Base              Final
=========================  ================  ================
setup, func SS             +9.4 ps           +6.4 ps
hold, func FF              +3.0 ps           +4.1 ps
slew misses, SS            0 (139 before)    0 (168 before)
port register skew         passes            35.3 ps (42.4)
=========================  ================  ================

The flat timing script passes on both tops of bafcf9f at every corner and
mode: setup +4.2 ps (base) and +11.2 ps (final) at SS, hold +3.9 ps and
+5.3 ps at FF in both modes. The final top's run was made on a rebuild of
the flow as landed, whose DEF is the one that the whole run judged.

The port skew report gives the clock skew across each partition pin, for
which the specification sets no bar: base 45.1 ps at SS (14 of 7,313 pins
over the 42.4 ps that the command allows a level's own port registers) and
27.9 ps at FF; final 78.5 ps at SS (128 pins) and 60.0 ps at FF (88 pins),
all between the texel select registers and the lane merge's mask
registers (100.7 and 96.8 ps at SS on 9bbb324).

.. image:: ../doc/images/tl1_base_route.png
   :width: 320
   :alt: routed base top of bafcf9f

.. image:: ../doc/images/tl1_final_route.png
   :width: 320
   :alt: routed final top of bafcf9f

Both pictures are drawn by ``make picture`` from the layouts of bafcf9f.
The rows of the channel between the bank rows hold the repeaters.

Worst paths of the whole runs, setup at SS and hold at FF in func mode:

.. code-block:: text

   tl1-base   setup  u_bank1 -> u_merge.tex_data[428]$_DFF_P_                     +9.4 ps
   tl1-base   hold   u_head.g_entry[4].stored[78] -> u_head.g_entry[3].stored[107]  +3.0 ps
   tl1-final  setup  u_bank1 -> u_merge.tex_data[619]$_DFF_P_                     +6.4 ps
   tl1-final  hold   u_head.g_entry[2].stored[81] -> u_fill.g_landing[7].data[94]   +4.1 ps

Both setup ends are texel paths from an upper bank partition, through its
output's repeater, to the lane merge; both hold ends are scan paths.
