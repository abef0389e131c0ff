Runs
====

Synthesis at the slow corner (SS, 0.63 V, 100 C) with every register kept
under its RTL name and adders built from plain gates. Cell counts include
the macros and the clock gates that the RTL instantiates, and the top
counts each partition as one cell. Logic area leaves out the macros.

============  ========  ======  =========  ===========  ================
Level         Revision  Cells   Registers  Clock gates  Logic area (um2)
============  ========  ======  =========  ===========  ================
``tl1_bank``  base      25,632  5,157      28           4,088.0
``tl1_bank``  final     31,311  6,189      36           4,864.3
``tl1_tag``   both      65,880  12,919     6            9,259.6
``tl1``       base      44,293  11,857     24           6,738.5
``tl1``       final     44,214  11,857     24           6,727.8
============  ========  ======  =========  ===========  ================

With four bank partitions the block holds 212,701 cells in the base
revision and 235,338 in the final one.

These counts were recorded at ff96d05, before the RTL freeze. The frozen RTL,
synthesized in ``make signoff`` at 6a2cb1e, gives:

============  ========  ======  =========  ===========  ================
Level         Revision  Cells   Registers  Clock gates  Logic area (um2)
============  ========  ======  =========  ===========  ================
``tl1_bank``  base      25,650  5,157      28           4,088.8
``tl1_bank``  final     30,306  5,181      28           4,509.1
``tl1_tag``   both      65,880  12,919     6            9,259.6
``tl1``       base      44,469  11,860     24           6,738.3
``tl1``       final     44,491  11,860     24           6,738.6
============  ========  ======  =========  ===========  ================

The block then holds 212,949 cells in the base revision and 231,595 in
the final one.

Layout runs. Slack is at the slow corner with ideal clocks, 5% derates, the
specification's uncertainty and scan flip-flops in place. Utilization is
the placed cell area (taps left out) over the core area less the macros.
Overflow is that of a trial global route of the placed database on M2 to
M6, or for a routed run the tracks over the global router's reduced
capacity (25% off each layer). DRC is the router's violation count. Routed
runs give slack and hold at the slow corner on extracted wires, with the
tree's port budgets, and utilization after routing.

===============================  ========  =========  ========  ========  ====  ========  =======  ===========
Run                              Revision  Stage      WNS (ps)  TNS (ps)  Hold  Overflow  DRC      Utilization
===============================  ========  =========  ========  ========  ====  ========  =======  ===========
``tl1_bank`` 160 x 128.8         final     placement  -20.9     -20.9     --    55,306    --       64.6%
``tl1_bank`` 160 x 165.2         final     placement  29.4      0         --    25,061    --       41.5%
``tl1_bank`` 160 x 145.3         final     placement  77.5      0         --    8,479     --       50.7%
``tl1_bank`` 160 x 135.0         final     placement  43.0      0         --    14,497    --       58.1%
``tl1_tag`` 92.3 x 275.4         both      placement  53.1      0         --    --        --       62.1%
``tl1`` first placement          base      placement  -993.4    -276,756  --    --        --       21.1%
``tl1`` bands, M6/M7 wires       base      placement  -68.4     -152.3    --    --        --       23.9%
``tl1_bank`` 160.4 x 135.0       base      placement  54.5      0         --    --        --       50.2%
``tl1_bank`` 160.4 x 135.0       final     placement  76.2      0         --    --        --       58.6%
``tl1_tag`` 92.3 x 264.6         both      placement  45.7      0         --    --        --       64.1%
``tl1`` 434.2 x 361.3            base      placement  16.4      0         --    --        --       22.2%
``tl1`` 434.2 x 361.3            final     placement  -43.7     -98.5     --    --        --       22.8%
``tl1`` own scan ports fixed     base      placement  -79.4     -965.1    --    --        --       22.8%
``tl1`` own scan ports fixed     final     placement  4.1       0         --    --        --       22.8%
``tl1_bank`` scan ports lower    base      placement  121.9     0         --    --        --       50.4%
``tl1_bank`` scan ports lower    final     placement  83.7      0         --    --        --       58.8%
``tl1`` bank scan ports lower    base      placement  -11.8     -41.1     --    --        --       22.4%
``tl1`` bank scan ports lower    final     placement  -19.3     -84.9     --    --        --       22.7%
``tl1_bank`` route 1             base      GDS        38.6      0         16.1  6,231     0        53.8%
``tl1_bank`` route 2             base      GDS        58.6      0         8.6   8,511     0        53.9%
``tl1_bank`` route 3, FF hold    base      GDS        -32.6     -108.1    0.1   9,858     0        55.2%
``tl1_bank`` route 4, as 2       base      GDS        58.6      0         8.6   8,511     0        53.9%
``tl1_bank`` route 1             final     global     -463.4    -126,096  -161  42,067    --       60.2%
``tl1_bank`` 131 um, halo 3      final     detailed   --        --        --    47,910    104,040  --
``tl1_bank`` 131 um, halo 1      base      GDS        52.7      0         19.0  8,598     0        55.7%
``tl1_bank`` 131 um, halo 1      final     GDS        51.7      0         14.7  21,039    0        61.9%
``tl1_bank`` banks 1 level up    base      GDS        40.3      0         21.2  --        0        55.9%
``tl1_bank`` banks 1 level up    final     GDS        62.8      0         15.3  --        0        62.2%
``tl1_bank`` banks 2 levels up   base      GDS        56.1      0         16.3  9,448     0        55.4%
``tl1_bank`` banks 2 levels up   final     GDS        54.7      0         14.9  21,057    0        62.4%
``tl1_bank`` FF hold repair      final     GDS        55.4      0         14.8  21,057    0        62.5%
``tl1_tag`` route 1              both      GDS        22.0      0         25.8  73        14       65.3%
``tl1_tag`` route 2, RAMs apart  both      GDS        30.1      0         16.4  42        0        65.1%
``tl1_tag`` route 3, wclk +70    both      GDS        38.6      0         16.7  42        0        65.3%
``tl1_tag`` route 4, r/wclk +70  both      GDS        50.2      0         24.9  42        0        65.3%
``tl1_tag`` route 5, hold 45     both      GDS        21.6      0         45.3  42        3        66.3%
``tl1_tag`` route 6, FF padded   both      GDS        30.1      0         24.5  42        0        65.8%
``tl1_tag`` route 7, FF repair   both      GDS        30.1      0         22.6  42        0        65.1%
``tl1`` route, first             base      GDS        -264.0    -40,654   11.3  --        0        --
``tl1`` route, first             final     detailed   --        --        --    --        35       --
``tl1`` nets rerouted            final     GDS        -290.6    -56,269   4.5   --        0        --
``tl1`` latency views, trial     final     GDS        -335.2    -55,637   18.5  --        0        17.7%
``tl1`` latency views            base      GDS        -307.3    -43,893   18.5  --        0        17.8%
``tl1`` latency views            final     GDS        -364.5    -49,020   11.7  --        0        17.7%
``tl1`` port span, gate balance  base      GDS        -135.6    -28,820   18.6  --        0        17.6%
``tl1`` port span, gate balance  final     GDS        -150.1    -19,735   18.3  --        0        17.6%
``tl1`` scan ports at bands      base      GDS        -163.7    -32,003   20.2  --        0        17.7%
``tl1`` scan ports at bands      final     GDS        -114.0    -17,905   19.4  --        0        17.6%
``tl1`` repair settings          base      GDS        -53.7     -851      16.7  --        0        17.7%
``tl1`` repair settings          final     GDS        -59.2     -1,039    16.8  --        0        17.7%
``tl1`` lane merge 20 ps late    base      GDS        -75.0     -412      12.5  --        0        17.9%
``tl1`` lane merge 20 ps late    final     GDS        -32.3     -57       19.6  --        0        17.8%
``tl1`` FF hold margin 15        base      GDS        -75.0     -429      17.3  --        0        18.0%
``tl1`` FF hold margin 15        final     GDS        -33.2     -59       19.6  --        0        17.9%
``tl1`` AXI shift hold           base      GDS        -28.6     -160      14.3  --        0        18.1%
``tl1`` AXI shift hold           final     GDS        -111.8    -1,493    29.7  --        0        18.4%
``tl1_bank`` outputs 60 fF       base      GDS        45.0      0         18.0  --        0        56.8%
``tl1_bank`` outputs 60 fF       final     GDS        47.1      0         13.3  --        0        64.0%
``tl1`` bank outputs 60 fF       base      GDS        11.4      0         26.5  --        0        18.0%
``tl1`` bank outputs 60 fF       final     GDS        -0.1      -0.1      16.9  --        0        18.1%
``tl1`` M7 pairs every 5.4 um    base      GDS        19.1      0         12.3  --        0        --
``tl1`` M7 pairs every 5.4 um    final     GDS        12.7      0         29.7  --        0        --
``tl1`` tag branch, AXI hold 80  base      GDS        11.0      0         17.0  --        0        17.9%
``tl1`` tag branch, AXI hold 80  final     GDS        3.1       0         17.6  --        0        18.0%
``tl1`` channel rows, trial      base      GDS        -65.6     -773      17.2  --        0        18.2%
``tl1`` spaced M7 nets, trial    base      global     -217.5    --        --    --        --       17.8%
``tl1`` channel repeaters        base      GDS        10.6      0         20.2  --        0        18.0%
``tl1`` channel repeaters        final     GDS        10.4      0         15.3  --        0        18.0%
``tl1`` sign-off ECO             base      GDS        3.5       0         20.2  --        0        18.0%
``tl1`` sign-off ECO             final     GDS        10.5      0         15.3  --        0        18.2%
``tl1`` ECO clock pin repeater   final     GDS        9.8       0         15.3  --        0        18.2%
``tl1`` repaired RTL             base      GDS        14.5      0         16.2  --        0        18.2%
``tl1`` repaired RTL             final     GDS        -14.3     -91       19.4  --        0        18.5%
``tl1`` west rows, ECO twice     base      GDS        -205.4    -870      3.7   --        0        18.6%
``tl1`` west rows, ECO twice     final     GDS        11.4      0         13.2  --        0        18.8%
``tl1`` south repeaters spread   base      GDS        -9.7      -10       15.3  --        0        18.8%
``tl1`` south repeaters spread   final     GDS        6.8       0         5.7   --        0        18.8%
``tl1`` fill register, trial     base      detailed   -93.3     -655      --    --        --       --
``tl1`` fill register, trial     final     detailed   10.9      0         --    --        --       --
``tl1`` texel placement margin   base      GDS        15.9      0         13.3  --        0        18.5%
``tl1`` texel placement margin   final     GDS        11.0      0         13.1  --        0        18.6%
``tl1`` buffered-sector wait     base      GDS        -141.1    -761      13.8  --        0        --
``tl1`` ECO third round, trial   base      GDS        -94.7     -283      -37   --        0        19.0%
``tl1`` ECO sizing only          base      GDS        10.5      0         13.9  --        0        18.4%
===============================  ========  =========  ========  ========  ====  ========  =======  ===========

The eight ``tl1`` rows before the last three are recorded in
:doc:`tl1_top_south_band`; the two trial rows there stopped after detailed
routing and give the figures of stage ``5_route``. The ``make signoff``
from a clean checkout of f7d8f80 rebuilt the "texel placement margin" rows
with the same figures and passed sign-off at every level
(:doc:`signoff_runs`). The "texel placement margin" row of the final top
is its present layout. The last three rows are the base top of the RTL of
462eeb6, recorded in :doc:`tl1_base_buffer_wait`; the "ECO sizing only"
row is its present layout. The utilization of the first of them was not
kept. Both tops' present layouts passed sign-off in the whole runs at
df04af7 (:doc:`signoff_runs`).

The rows with fixed scan ports and with the bank's scan ports gathered at
the lower end of its macro row are recorded in :doc:`tl1_scan_ports` and
:doc:`tl1_bank_scan_ports`; the four "scan ports lower" rows are the
present placement of every level. The routed bank rows are recorded in
:doc:`tl1_bank_route`. Run times on four threads, with
peak memory: synthesis 4 to 14 s (0.4 to 0.7 GB); floorplan, macros, pins,
grid and scan swap about 1 s each; global placement 14 s (bank), 22 s
(tag), 35 s (top); detailed placement with repair 28 s, 18 s and 45 s; the
partition views 5 s a corner. No stage took more than 0.9 GB.

The routed runs of the bank partition took, on four threads: clock tree
5 s, repair after the tree 14 to 32 s, global route with repair 25 to
96 s, detailed route 71 to 128 s (920 s in route 3), repair on extracted
wires 3 to 7 s (1,369 s in route 3, both corners), final database and
reports 5 s, GDS merge 7 s. Peak memory was 1.7 GB (3.1 GB in route 3).
Cell areas and the other corners are in :doc:`tl1_bank_route`.

The top's rows are recorded in :doc:`tl1_top_route` and
:doc:`tl1_top_views`; the "latency views" rows count the partitions'
internal clock latency, which the rows above them leave out, and the trial
row carries the port register ahead of the ``clk_axi`` divider that was
taken back. The rows from "port span, gate balance" to "bank outputs 60 fF" are
recorded in :doc:`tl1_top_closure`, and the rest in
:doc:`tl1_top_grid_and_extraction`, where the trials did not land. The
"channel repeaters" and "sign-off ECO" rows are recorded in
:doc:`tl1_top_channel_and_eco`; the ECO rows are the present flow, whose
WNS in the flow's own extraction is no longer the one that the ECO aims at. The
"ECO clock pin repeater" row is recorded in :doc:`tl1_top_clock_pin_slew`;
the base top's ECO lists no clock pin, so its row is the "sign-off ECO"
one. The whole sign-off runs are in :doc:`signoff_runs`. The ``make signoff``
from a clean checkout of 6a2cb1e rebuilt every level's DEF byte for byte
the same as the one that the separate whole runs judged, and passed
sign-off at every level.

The "repaired RTL" rows are the tops of the RTL changed after release 1.0,
recorded in :doc:`tl1_top_repairs`; the partitions' layouts did not change
with it.

Records: :doc:`tl1_bank_outline`, :doc:`tl1_tag_outline`,
:doc:`tl1_top_placement`, :doc:`tl1_bank_route`, :doc:`tl1_tag_route`.
