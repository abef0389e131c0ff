Fixed scan ports at the top
===========================

The floorplan check found 24 of the top's 2,026 pins placed differently in
the two revisions: the top's own ``scan_in[11:0]`` and ``scan_out[11:0]``.
A stage after scan stitching moved each of them beside its chain's first
or last flip-flop, and the chain ends move with each revision's placement.
The stage was removed, so the ports keep the fixed places that the pin
stage gives them on the south edge, under the tag column, and the chains
are stitched from there. The check now finds every pin of the final
revision where the base revision has it.

==========  =================================  ===========  ============
Revision    Run                                WNS (ps)     TNS (ps)
==========  =================================  ===========  ============
base        ports beside the chain ends        16.4         0
base        fixed ports                        -79.4        -965.1
final       ports beside the chain ends        -43.7        -98.5
final       fixed ports                        4.1          0
==========  =================================  ===========  ============

The base revision's worst paths now run from the last flip-flop of a
partition's chain through the partition's ``scan_out`` pin to the top's
``scan_out`` port, for example::

    Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[51] (output port clocked by clk)
                                 -79.4   slack (VIOLATED)

These outputs carry the specification's 340 ps budget in the functional
mode too. The top can buffer only its own part of the path, so the fix
belongs in the partitions: their last chain flip-flops and ``scan_out``
pins must sit on the edge that faces the top's port. That is open, and the
miss of about 5% of the period at the base revision's placement stands
until then.
