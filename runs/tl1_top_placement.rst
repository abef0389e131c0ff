Top placement
=============

The top's first placement ended at -993 ps of slack (TNS -276,757 ps).
Four causes stood behind it, and each was mended in the flow.

Rows beside the partitions. The 5 um west margin kept a 2.5 um row beside
the tag partition, and repair buffers for the lower bank partitions' nets
were legalized into it, 120 um from their pins. The rows are now cut 5.5 um
from every partition, so the top's cells stand only in the two bands.

Cells split between the bands. The placer spread the fill table's retire
logic over both bands, because the lower bank partitions' retire pins lie
in the channel between the bank rows, as far from one band as from the
other. Global placement now holds the lane merge, the last forward stage,
the logic that feeds them and the texel port's cone in the south band, and
every other cell in the north band, as the floorplan of the plan has them.
The worst path then became a bank partition's retire output into the fill
port, with wires of 50 to 80 fF.

Wire estimates. The kit's estimate takes the mean of M2 to M7 (32 ohm/um),
but the top's long nets cross the partitions on M7 and run along the bands
on M6 (12 to 13 ohm/um). With the M6 and M7 values the same placement went
from -347 ps to -68 ps.

Slow adders. The remaining paths ran through a 32-bit lane count in the
scheduler built of nine full adder cells in a row:

.. code-block:: text

   Startpoint: u_scheduler.forward_lanes[7]$_SDFF_PP0_
   Endpoint: u_scheduler.ev_forward_lanes[4]$_DFF_P_
     _068699_/SN (FAx1_ASAP7_75t_L)   89.7
     ...
                                    -68.4   slack (VIOLATED)

Synthesis now builds adders from plain gates at every level, for 1% more
area at the top. A second timing repair after legalization, on all levels,
took the top from -50 ps to +5 ps on that netlist.

=================================  ========  ========
Step                               WNS (ps)  TNS (ps)
=================================  ========  ========
first placement                    -993.4    -276,757
rows cut, cells held to bands      -347.1    --
M6 and M7 wire estimates           -68.4     -152.3
plain-gate adders                  -50.0     -1,357.3
second repair after legalization   5.2       0
texel port's cone in the south     -10.3     -23.8
=================================  ========  ========

Each row is after the placement stage's repair. The TNS of the second row
was not kept. The figures of the present outline and RTL are
in the table of runs: base +16.4 ps, final -43.7 ps.

Open paths
----------

The final revision's worst end is the scan output of the bank partition
``u_bank2``'s chain 7, which the specification times at 340 ps in the
functional mode like every port. The partition's own arc to its pin takes
175 ps, and the top's wire to the die edge runs up the channel between the
bank columns past ``u_bank0``, where no buffer can stand, 140 um and more
either way:

.. code-block:: text

   u_bank2/scan_out[7] (tl1_bank)      175.4
   rebuffer35912/Y (BUFx16f)  42.9 fF   371.2
   output899/Y (BUFx12f)                500.1
   scan_out[51] (out)          required 482.0   slack -43.7

The next ends are the scheduler's per-partition lane grants: the base
revision's path from the fill-table slot entries through the slot compare
with the head and the pass computation into ``u_scheduler.gr_lanes``
passes 21 cells in one cycle (-50 ps before the second repair, up to
-20 ps now in the final revision). It is an RTL path, and the first to
shorten if the top misses after the clock tree.

Slacks of the top rest on the partitions' timing views written from their
placed, unrouted databases, and on the macros' typical-only timing; they
are estimates.
