Top, IR drop, the tag partition's clock branch and the sign-off extraction
==========================================================================

The whole sign-off run of the base top at b7843a3 (layout of 58aac55) left
four kinds of miss at the top: IR drop over the tag partition, hold at FF
into the tag partition and from the AXI inputs in shift mode, and slew on
wires across the partition array. The first three were mended in the flow
at 9bbb324. The slew misses, and a setup miss of the same cause, stay open.

IR drop over the tag partition
------------------------------

The drop was 1.516% (VDD) and 1.513% (VSS) against the top's 1.0% share,
at ``u_tag`` (51.5, 190.6) um, and the bank partitions stood near 0.7%.
In the command's current map (``ir/VDD.current.csv``) the tag partition's
146.8 mW enters each of its M6 pin straps at the strap's middle, x =
51.7 um, and runs along the 0.288 um strap to the nearest M7 pair, 4.9 um
away at a pitch of 10.8 um. The top's M7 straps are its supply pins and
count as ideal.

The M7 straps are now 0.288 um wide in pairs every 5.4 um, the pitch of
the partitions' own M6 pins, for the same M7 area as before. The IR check
alone on the base top with only this change (``--only ir``) gives 0.495%
(VDD) and 0.560% (VSS), now at ``clkbuf_0_clk`` in the north band. Global
routing took M7 from 41.7% to 42.5% of its tracks.

Hold into the tag partition
---------------------------

``scan_in[12]`` into ``u_tag/scan_in[0]`` missed hold at FF by 6.9 ps in
the sign-off command and met it by 12.8 ps in the flow's report. The
required time differed by 23 ps, all of it in the clock to ``u_tag/clk``
(135.3 ps against 111.9 ps). The tag partition's branch was one 293 um
wire along the north band, from a buffer beside the clock port to the
buffer at the partition's pin:

.. code-block:: text

   1   44.7794    0.0096    0.0157    0.0271 ^ clkbuf_branch_9/Y (BUFx12f_ASAP7_75t_L)
   1    3.4877    0.0123    0.1077    0.1348 ^ clkbuf_macro_4/Y (BUFx12f_ASAP7_75t_L)
                  0.0123    0.0005    0.1353 ^ u_tag/clk (tl1_tag)

A branch now gets a repeater for each 150 um (``flow/tl1/cts.tcl``). The
tag partition's branch is faster, so the tree no longer delays the top's
register tree for it: the mean insertion delay of the top's registers went
from 437.8 to 398.0 ps, and ``clk_axi``'s registers stand 18.5 ps before
the mean instead of 60.2 ps.

AXI inputs in shift mode
------------------------

37 ends missed hold at FF in shift, by up to 13.1 ps, from ``s_axi_*``
into the register block. In shift the register block is clocked through
the test multiplexer at 300.5 ps, 55 ps after ``clk``'s mean arrival of
245.4 ps, and the flow met these inputs' hold from only 50 ps before that
mean. It now does so from 80 ps before it (``flow/tl1/timing.tcl``). The
AXI inputs' setup budget is 850 ps, so the hold buffers cost no setup.

Results
-------

Flow reports at 58aac55 and 9bbb324; the sign-off command's slack and
electrical checks alone (``--only slack,electrical``) on the base top of
9bbb324, against the whole run at b7843a3 on the layout of 58aac55. Slack
in ps, slew misses in pins over 320 ps at SS.

==========================  ===============  ==============  ==============  ==============
Figure                      Base before      Base after      Final before    Final after
==========================  ===============  ==============  ==============  ==============
flow setup, SS              +11.4            +11.0           -0.1            +3.1
flow hold, SS / FF          +26.5 / +12.4    +17.0 / +2.8    +16.9 / +3.7    +17.6 / +2.2
flow slew misses            4                8               --              32
sign-off setup, func SS     +3.6             -18.6           -0.2            --
sign-off hold, func FF      -6.9             met             met             --
sign-off hold, shift FF     -13.1            -0.9            -1.3            --
sign-off slew misses, SS    139              132             122             --
sign-off IR drop            1.52%            0.56%           --              --
==========================  ===============  ==============  ==============  ==============

Both tops routed with no router violations. The final top of 9bbb324
has the same DEF as that of the trial run on which these changes were
made. Its sign-off figures come from its whole run (runs/signoff_runs.rst).

The flat timing script passes on the base top of 9bbb324 at every corner
and mode: setup +11.1 ps at SS, hold +2.9 ps at FF in func and +0.9 ps at
FF in shift. The port skew script fails: 303 of 7,313 partition pins are
over 42.4 ps at SS (worst -100.7 ps, from ``u_bank0``'s texel select to
the lane merge's ``tex_mask[30]``) and 124 at FF (worst -61.9 ps).

Hold from clk into clk_axi in shift mode
----------------------------------------

The final top's whole run at 3ec2f07 missed hold at FF in shift by 4.5 ps
at 13 ends, the register block's scan path from ``u_regs.read_data`` on
``clk`` into the ``u_regs.s_axi_rdata`` scan inputs on ``clk_axi``. The
flat timing script on that top finds the same 13 ends, 3.7 ps short. In
func mode the register block is clocked about 20 ps before ``clk``'s mean,
and in shift, behind the test multiplexer, up to 55 ps after it, so func
mode, which the flow repairs, shows these paths about 75 ps more hold than
shift has. From db43fb8 the flow keeps 80 ps more hold in hand from
``clk`` into ``clk_axi`` (``flow/tl1/timing.tcl``).

On the final top the flow then gives +13.8 ps of setup and +14.3 ps of
hold at SS. Its FF report shows -6.3 ps on two paths into the register
block's control requests. That figure counts the 80 ps margin, so in func
mode these paths have 73.7 ps to spare. The sign-off command's slack check alone
(``--only slack``) on this top:

=========  ===========  ===========  ===========  ===========
Mode       Setup SS     Hold SS      Hold TT      Hold FF
=========  ===========  ===========  ===========  ===========
func       +14.3        +16.4        +7.5         -2.2
shift      +964.6       +16.4        +7.5         -2.2
=========  ===========  ===========  ===========  ===========

Setup is met at every corner and mode. The one hold miss is a scan path
in the forward path and FIFO head, ``u_forward.sector_lanes[22]`` into
``u_head.g_entry[3].stored[140]``, 2.2 ps short at FF. On the base top the
flow gives +19.4 ps and +10.6 ps, and the slack check alone gives setup
+22.2 ps at SS, met at every corner and mode (the ``ps_valid`` end of
9bbb324 included), and one hold miss of 2.3 ps at FF, from ``scan_in[0]``
into the lane merge's ``tex_data[8]`` scan input.

The sign-off extraction on long wires
-------------------------------------

The new setup miss runs from ``u_scheduler.ps_valid`` to
``u_bank0/ps_valid``, 18.6 ps short in the sign-off command and 41.9 ps
over in the flow. The worst slew miss is at ``load_slew141811/A``, 503.9
ps in the sign-off command and 288.4 ps in the flow, at the end of a
280 um wire from the north band to the south band. Read into the flow's
timer in place of its own, the sign-off command's SPEF gives exactly the
sign-off figures (503.9 ps and -18.4 ps), so the difference is the
extraction alone. Both give the wire about 3.7 kohm and 64 fF. The
sign-off SPEF makes its straight M7 piece one resistor of 3,444 ohm with
32.4 fF of coupling to its two neighbours at the far node; the flow's
divides it into 79 resistors of about 50 ohm. The flow's extraction with
``-max_res`` at 1 Mohm still gave 281.7 ps. About 430 nets cross the array
like this, most of them from the forward path's sector register, and the
top has no rows between the bands, so they cannot be repeated on the way.

Two trials were made and neither landed:

- Rows in the 5 um channel between the partition rows (a macro halo of
  0.5 um north and south) and ``repair_design -max_wire_length 150`` at
  placement. The flow's slew misses went to 0, but setup went to -65.6 ps
  (scan outputs of the tag partition, ``fill_credit``, the scheduler's
  grants). The sign-off command was not run on it.
- Three times the M7 spacing for the 431 nets that run from band to band.
  Global routing took M7 to 44.0% and passed. Detailed routing was stopped
  by the kernel for memory while two whole sign-off runs held the machine,
  so it has no result.
