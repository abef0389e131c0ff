Tag partition, first routing
============================

The tag partition was taken from its placement in the outline of
:doc:`tl1_tag_outline` (92.3 x 264.6 um, 64.1% of the free area) through
the clock tree, routing, fill and the GDS merge, on four threads. The first
run used the bank partition's settings (:doc:`tl1_bank_route`): LVT tree
buffers with a slew aim of 50 ps and a skew limit of 30 ps, setup and hold
margins of 10 ps, signals on M2 to M6 with 25% of each layer's capacity
held back, and clocks on M4 to M6. Each stage loads the slow corner unless
named otherwise.

Clock tree
----------

The 16 tag RAMs and the read and write clocks of the five FIFO register
files give 26 macro clock pins, and each gets a ``BUFx6f`` of its own
beside the nearest leaf of the register tree. The tree holds 464 buffers on
up to eight levels for 12,919 registers, with 275 to 285 ps of latency and
9.5 ps of skew by the tree builder's estimate. Routed, the slowest edge at
a clock pin is 53.4 ps at SS and 38.3 ps at TT, under the 60 ps limit.

Routing
-------

The global route ends with 42 tracks over the reduced capacity, on 42
gcell edges that all still have free tracks. The fullest spot lies in the
logic column below the register files:

.. code-block:: text

   Tightest area (29.6, 171.0) (31.9, 173.3) um: 114% of what detailed routing can fill;
   4.2% of the die is above 100%.

The first detailed route left 14 violations, one at each tag RAM that had
another RAM directly below it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_013624_ inst:u_ram.g_copy\[1\].g_word\[3\].u_sram.u_macro
       bbox = (17.2360, 66.2880) - (17.2600, 66.3360) on Layer M4

The RAMs of each column were abutted. The lowest pin of a RAM
(``rd_out[0]``) lies 48 nm above its lower edge, and the RAM below covers
its whole area with an M4 obstruction, which the rules treat as wide metal
that needs 72 nm to a minimum-width wire. The RAMs now stand 0.144 um
apart (three M4 tracks, so that their pins stay on the track grid), which
makes each column 1 um longer. Detailed routing then leaves three
violations at the pins of ``u_fifo.g_ram[2]``, next to a supply strap,
which the repair's reroutes after it clear in every later run.

Hold at the fast corner
-----------------------

The second run met setup and hold at SS, but hold at FF missed at 36 write
data pins of the register files:

.. code-block:: text

   6_report_FF  worst_hold_slack_ps -6.8  total_negative_hold_slack_ps -82.6
   u_fifo.g_ram[3].u_sram.u_macro/wdata_in[32] (fakeregfile_128x64)  224.9  218.2   -6.8 (VIOLATED)

The register files ask 50 ps of hold at every corner, since their view is
typical only. Their write clock arrives about 25 ps after that of the
clock-gated lane registers that feed them (177.8 against 152.5 ps at FF),
and the data path, a clock-to-output and one inverter, is about half as
long at FF as at SS. The same pins had 46 to 73 ps of hold at SS, so the
repair at SS left them alone.

Runs 3 and 4 gave the register files' clock pins 70 ps more hold
uncertainty during the repairs at SS (the write clock in run 3, both
clocks in run 4). The flow then read +1.8 ps at FF, but the sign-off
command read one scan input short:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 777 s
   fail hold/func/FF: -0.000303 ns (at least 0), u_fifo.hd_lane_word[138]$_DFF_P_/QN
        to u_lookup.read_request[223]$_DFF_P_/SI; 1 of 27388 endpoints miss

All 47 ends within 6 ps of failing at FF were scan inputs fed straight from
the previous register of their chain, with 31 to 49 ps of hold at SS. The
worst crossed from one clock gate's branch to another's. Run 5 raised the
hold margin at SS to 45 ps for every end. FF hold rose to +10.6 ps, but the
repair added 2,227 cells, setup fell to 21.6 ps and the three violations at
``u_fifo.g_ram[2]`` stayed, so that setting was dropped.

The fix is a hold repair at FF on extracted wires after detailed routing
(``5_3_hold_FF``), in a session with the FF libraries, ahead of the usual
repair at SS (``5_route``). The make rules add the stage only for the
levels named in ``FAST_HOLD_LEVELS``, so the bank partition's stages and
their stamps are unchanged. It aims at 5 ps, since the sign-off command
read FF hold 2.5 ps below the flow on the same path. In run 6 the repair
also padded ends that already met the margin (1,543 cells). Run 7 repairs
only the ends that miss: 113 buffers in three rounds, with the pin
uncertainty of runs 3 and 4 taken out.

Results
-------

Figures on extracted wires. Hold at TT and FF comes from the flow's own
report in a session of that corner (``6_report_TT``, ``6_report_FF``).

=================================  ========  ========  =======  =======  =======  =====  ======  ===  =========  ====  ====
Run                                WNS (ps)  TNS (ps)  Hold SS  Hold TT  Hold FF  Clock  Cells   DRC  Cell area  Time  Peak
                                                       (ps)     (ps)     (ps)     slew                (um2)      (s)   (GB)
=================================  ========  ========  =======  =======  =======  =====  ======  ===  =========  ====  ====
1, bank settings, RAMs abutted     22.0      0         25.8     14.2     -3.5     50.0   74,111  14   11,012.2   125   1.8
2, RAMs 0.144 um apart             30.1      0         16.4     8.5      -6.8     53.4   74,199  0    10,976.4   129   1.4
3, write clock uncertainty +70     38.6      0         16.7     9.0      -0.8     52.0   74,633  0    11,012.9   92    1.4
4, read and write clocks +70       50.2      0         24.9     15.9     1.8      52.3   74,711  0    11,009.3   123   1.4
5, hold margin 45 ps at SS         21.6      0         45.3     27.2     10.6     51.7   76,938  3    11,185.6   108   1.7
6, FF repair, all ends padded      30.1      0         24.5     15.0     6.1      53.5   75,742  0    11,091.4   102   1.7
7, FF repair, missed ends only     30.1      0         22.6     15.0     5.3      53.4   74,312  0    10,984.8   50    1.5
=================================  ========  ========  =======  =======  =======  =====  ======  ===  =========  ====  ====

Clock slew is the slowest edge at a register or macro clock pin at SS, in
ps. Time is the sum of the stages that a run went through, and Peak the
largest of their peak memories: run 1 from the clock tree, run 2 from the
macro placement, runs 3 to 5 from the global route, run 6 from the clock
tree and run 7 from the FF repair. Run 7's flow from placement to GDS takes
117 s (its stages and the earlier ones it reused). A second pass of run 7
from the committed scripts wrote the same DEF and netlist, and its
database is the one in ``build/``. Utilization of the free area after
routing is 65.1%, the SLVT share 5.6% of the cells (limit 28%), and the
global route's overflow 42 tracks (73 in run 1).

Sign-off
--------

The sign-off command's layout and slack checks on run 7's database
(``--only placement,macros,grid,routing,slack``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 29 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  macros       11 of 11 items passed, 536 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  slack        36 of 36 items passed, 843 s
   figures: die_area_um2=24433 core_area_um2=24049 cell_area_um2=10985 wire_length_um=6.5863e+05
            period_ns=0.847 setup_slack_ns=0.050877 hold_slack_ns=0.002588

It reads setup at SS 20.8 ps better than the flow (50.9 against 30.1 ps),
and hold within 0.5 ps of the flow at SS and TT (22.1 and 14.8 ps) and
2.7 ps below it at FF (2.6 ps). Paths through the RAMs and register files
rest on their typical-only views and are estimates.

Not run: the sign-off command's DRC, LVS, antenna, IR drop, power and
electrical checks. The timing views that ``make views`` writes from
``6_final.odb`` take their parasitics from the placement estimate, not
from the extracted wires, so the top still sees the partition's timing as
estimated.
