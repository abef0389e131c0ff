Bank partition outline
======================

The bank partition's outline is set once, for the final revision, so that
its standard cells fill 58% of the core area less the eight data banks. The
first outline took that share of the synthesized cell area, with each
flip-flop counted as the scan flip-flop that replaces it (5,273 um2), which
gave a die of 160.4 x 128.8 um.

That layout placed at 64.6% of the free area, because placement adds port
buffers and timing repair, and the four 6 um pin channels and the halos
beside the row hold no cells. The rows themselves were 94% full:

.. code-block:: text

   [INFO DPL-0006] Core area: 6279.61 um^2
   [INFO DPL-0007] Movable instances area: 5880.58 um^2
   [INFO DPL-0009] Utilization: 94.0%

A trial global route on M2 to M6 left 55,306 tracks of overflow with 675
gcell edges short of tracks, and the router judged the die unlikely to
close. The congestion sat along the south edge, where the 1,024 texel
wires leave, above the texel select.

The outline is now sized on the placed design instead: 160.4 x 135.0 um,
with the final revision's placed cells at 58.1% of the free area (81% of
the rows). Its trial global route left 14,497 tracks of overflow with no
gcell edge short of tracks, which the router rates as closable. The base
revision places at 51.0% in the same outline, short of the 54% that the
specification names, because the final revision's buffered read adds 14%
of placed cell area rather than the 8% that was planned.

==========================  ===========  ==============  ========  ===========
Outline                     Utilization  Rows occupied   WNS (ps)  GR overflow
==========================  ===========  ==============  ========  ===========
160.4 x 128.8 (synthesis)   64.6%        94%             -20.9     55,306
160.4 x 135.0 (placement)   58.1%        81%             43.0      14,497
160.4 x 145.3               50.7%        67%             77.5      8,479
160.4 x 165.2 (plan)        41.5%        52%             29.4      25,061
==========================  ===========  ==============  ========  ===========

The overflow of the trial routes varies from one placement to the next by
more than the outlines differ, so these figures rank the outlines only
roughly. Detailed routing has not been run, and 81% of the rows leaves
little room for the clock tree and hold buffers: the 135 um outline is the
one most likely to change when the partition is first routed.
