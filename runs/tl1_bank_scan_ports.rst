Bank scan ports beside the macro row
====================================

With the top's own scan ports fixed, the base revision's top missed by
79 ps on the functional paths from a bank partition's last chain
flip-flop through its ``scan_out`` pin to the top's ``scan_out`` port,
which carries the specification's 340 ps budget like every port. The
bank partition spread its 16 scan ports over the full height of its east
edge. ``u_bank0`` and ``u_bank2`` have that edge in the channel between
the bank columns, which holds no rows, so the top could buffer these
wires only in the bands, up to 190 um away.

All four bank positions use one partition view, and a scan port that
suits the upper row is far from the lower row's band. The ports now
gather on the east edge 45 to 65 um above the core's bottom, beside the
lower end of the macro row, which puts them about 110 um from the north
die edge in ``u_bank0`` and from the south die edge in ``u_bank2``; in
``u_bank1`` and ``u_bank3`` they face the east die edge 5 um away. The
partition buffers its own short run from each chain end to the port.

============  ==========================  ========  ========  ===========
Level         Revision                    WNS (ps)  TNS (ps)  Utilization
============  ==========================  ========  ========  ===========
``tl1``       base, ports over the edge   -79.4     -965.1    22.8%
``tl1``       base, ports gathered        -11.8     -41.1     22.4%
``tl1``       final, ports gathered       -19.3     -84.9     22.7%
``tl1_bank``  base, ports gathered        121.9     0         50.4%
``tl1_bank``  final, ports gathered       83.7      0         58.8%
============  ==========================  ========  ========  ===========

The remaining worst ends at the top are the scheduler's lane grants
(``u_scheduler.gr_lanes``) and the head queue, 21 cells deep from the
fill table, not the scan outputs. The top's pins and the partitions'
outlines stay the same in both revisions. The routed bank database of the
earlier pin set no longer matches and is rebuilt from this placement.
