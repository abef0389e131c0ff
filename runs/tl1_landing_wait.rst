Tops: the landing queue's wait for write-buffer space
=====================================================

A bank writes a buffered sector only in a cycle in which no pass reads it,
and a sector leaves the landing queue only when both its banks will have a
free write-buffer entry. Under a stream of passes that read every bank of a
partition, the sectors of two earlier fills took both entries of a bank
pair and a later sector of the same pair stayed in the landing queue,
LANDED in the fill table, for about 220 cycles. A one-beat hit on it with
lanes in other partitions then took a read pass for those lanes and a
forward pass from the landing entry for its own: 24 lanes (``tex_mask``
0x77777777, ``tex_last`` low) and then 8, against the interface's
one-beat rule for sectors filled 64 cycles earlier. It showed in the final
revision at eight and four banks. The base revision's wait for buffered
sectors (:doc:`tl1_base_buffer_wait`) did not cover a sector in the
landing queue either.

Since 836fd0b every landing entry counts its cycles in the queue up to 32.
An entry that has counted 32 and is neither held for forwarding nor able
to leave for want of space sets ``landing_late``, and while it is set the
scheduler issues no read pass (microarchitecture, "Fill path"). The banks
then retire their writes, and the entry leaves. The change is in the top
alone, in both revisions.

The review test's case for it (verification plan, "Where requests meet")
failed on the RTL before the change in the final revision on seeds 1 to 16
at eight and four banks and on 4 of 8 seeds at six banks, each with a
four-partition hit in two beats:

.. code-block:: text

   cycle 8369: request 1271, a hit with no bank conflict, returned in 2 beats

It passed in the base revision. After the change the review test passed on
seeds 1 to 16 at eight, six and four banks in both revisions, ``make
bench`` passed, and so did the top's unit testbench.

Synthesis gives 45,981 cells for the base top (45,447 before) and 44,816
for the final top (45,129 at f7d8f80), 12,195 and 12,163 of them
registers.

First layout
------------

Both tops were laid out again from synthesis on four threads, with the
partitions' views unchanged. The final top closed. The base top's ECO
rounds read -7.0 ps at SS on the sign-off command's parasitics at one end,
``tex_credit`` into the scheduler's credit register, and sizing mended
nothing:

.. code-block:: text

   ECO: setup -7.0 ps at SS, 1 pins over their slew limit, 0 clock pins over theirs at TT, 0 hold ends under 3 ps at FF

The register stood in the north band beside the scheduler, so one cycle
held the port's 340 ps budget and some 430 ps of repeated wire from the
south edge. Before the change the same path had +0.7 ps in flat timing.

Fix
---

The register and its input gate go to the south band with the lane merge,
beside the ``tex_credit`` port (``flow/tl1/bands.tcl``), so that the long
wire lies on the register's output, which has the whole cycle to the
credit counter. With that move in both tops the base top's ECO rounds read
+12.7, +12.9 and +12.9 ps. The final top's texel wires from ``u_bank1``
then came out of detailed routing 227 ps late, its ECO rounds read -223.5,
-39.1 and -77.4 ps, and the last round's layout had 262 shorts that the
extraction refused. The move is therefore made in the base top only, and
the final top keeps its first layout, in which the register meets timing
in the north band.

=====================================  ===========  ===========  ===========
Stage                                  Base, first  Base, fixed  Final
=====================================  ===========  ===========  ===========
placement                              +13.5        +12.1        +11.7
global route                           -36.4        -49.0        -264.4
detailed route (``5_route``)           +18.0        +11.3        +11.3
ECO input, round 1                     -7.0         +12.7        -5.7
ECO input, round 2                     -7.0         +12.9        -16.8
ECO input, round 3                     -7.0         +12.9        +6.4
final report, setup at SS              +17.7        +11.8        +10.8
final report, hold at SS               +13.4        +26.2        +17.8
cells after routing                    73,537       76,325       76,064
SLVT share after routing               29.4%        27.5%        16.5%
router violations                      0            0            0
=====================================  ===========  ===========  ===========

Slack is the WNS in ps at SS. Placement, global route, detailed route and
the final report are the flow's own timing on the router's extraction. The
ECO rows are the flow's timing on the sign-off command's parasitics of the
layout that the round starts from.

Sign-off of the first layouts
-----------------------------

The partitions' whole runs on the RTL of 836fd0b passed (the tag
partition's first run was stopped by the machine's memory while both tops
were laid out beside it, and passed when run again). The tops' whole runs
on the layouts above failed only the electrical check, on slew:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst eco_slew65961/A 0.4235 ns (at most 0.32), eco_slew65962/A 0.3351 ns (at most 0.32)
   SIGNOFF FAIL tl1-base (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record
   fail slew/func/SS: 5 pins over; worst rebuffer13205/A 0.3459 ns (at most 0.32), rebuffer32521/A 0.3364 ns (at most 0.32)

In the base top the first ECO round found ``u_bank2/gr_line[0]`` and
``[1]`` over the limit, at the end of the M7 wire across ``u_bank0`` from
their pin repeaters in the north band, and put a strong buffer at each
pin. That buffer's large input only moved the wire's end to its own input,
at 424 ps, and the later rounds left it, because the ECO buffered only a
wire that a partition drives or takes. The final top's pins over the limit
are repeaters of the top's own wires, left for the same reason.

The ECO now gives a slow wire between the top's own cells a strong buffer
beside its driver.
