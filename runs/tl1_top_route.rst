Top, first routing
==================

The top was taken from its placement through the clock tree, global and
detailed routing, the repair on extracted wires, fill and the GDS merge,
on four threads at the slow corner. The partitions' views were those of
their routed databases as they stood (``tl1_bank`` 160.4 x 131.0 um).
Both revisions route with no router violations.

Clock tree
----------

The register tree is built first, with the partitions' clock pins held
out as the macros are at the other levels. Each partition pin then gets a
buffer in the row nearest the pin on the side of the clock port, and a
second buffer, beside a net of the register tree, drives it. That buffer
is tried on each net from the nearest register leaf up to the clock port,
and stays where the pin's arrival plus the partition's internal latency
comes nearest the mean arrival at the top's registers. The internal
latency is read from the view (the midpoint of ``min_clock_tree_path``
and ``max_clock_tree_path`` at the pin's slew). Where a partition is
still late next to the port, the rest of the tree moves behind a delay
buffer. Views timed with propagated clocks carry about 255 ps in the
bank and 260 ps in the tag, and on such views the trial tree hung the
upper banks two levels below the root and the lower banks and the tag at
the port, behind two delay buffers, all within 10 ps:

.. code-block:: text

   clock tree: u_bank2/clk internal 270.2 ps, its registers 2.3 ps after the top's (453.0 ps), on clknet_delay_1
   clock tree: u_tag/clk internal 259.3 ps, its registers -3.5 ps after the top's (453.0 ps), on clknet_0_clk

The views in ``build/`` are written with ideal clocks, carry no latency,
and the partitions hang with the registers (within 12 ps).

``clk_axi`` is made by the register ``u_clock.phase_q`` behind the test
multiplexer, and the tree treated that register as a leaf. Its 57
registers then came 300 to 400 ps after ``clk``'s, and the hold repair
on the crossing paths padded them. The divider now gets a buffer of its
own, moved up the tree in the same way until the mean of ``clk_axi``
equals that of ``clk`` (405 against 413 ps). Its scan successor then saw
a -239 ps hold, which repair refused because the padding would have
delayed the generated clock. The divider's data loads therefore go
behind a buffer of their own.

Routing
-------

The first routed attempt, on the placed outline, ended the global route
with 500,868 tracks of overflow, and its repair added 56,550 buffers
against switching neighbours on the wires over the partitions (100,404
cells, 28.4% SLVT). With that repair off at the top, the overflow map
showed three causes, each mended in turn:

- Repair buffers of the upper banks' lane pins, which face the channel
  between the bank rows, were legalized into the north band, 5 um nearer
  than the south one. 1,212 lane wires went up and back down over the
  partitions. Buffers and inverters whose loads all lie in the other
  band are now moved there ahead of the tree.
- The north band, 30 um tall, held its cells at 63% and its worst cut
  needed 95% of the tracks.
- The south band's cells stood in the 18 um next to the partitions, the
  lower 35 um held none, and the lane buses could only turn east or west
  among those cells. A soft placement blockage now keeps a 25 um strip
  above the band's cells free for that, in a band of 70.1 um.

The worst crossings of each region, from the global route's guides
against the free tracks of M2 to M7 (``5_1_global_route.crossings.txt``):

==========================  ====  ==============  ==============  ==============
Region                      Way   30/55 um bands  40.8/55 um      final layout
==========================  ====  ==============  ==============  ==============
north band                  E-W   1,616 (95%)     1,411 (61%)     1,563 (56%)
south band                  E-W   2,261 (73%)     2,119 (68%)     2,423 (61%)
channel u_bank2 | u_bank3   N-S   259 (89%)       253 (87%)       162 (56%)
channel u_bank0 | u_bank1   N-S   257 (89%)       102 (35%)       119 (41%)
channel u_bank2 / u_bank0   E-W   259 (84%)       244 (79%)       175 (57%)
channel u_tag | u_bank2     N-S   183 (62%)       76 (26%)        161 (55%)
==========================  ====  ==============  ==============  ==============

The final layout's north band is 49 um tall with the 131 um banks. The
south band's midline is crossed by about 2,400 wires, not the 1,376 of
the plan, because the lane merge ORs all five sources of a bit in one
tree. The two banks of a column are never combined in that column, so
two 32-bit words of each lane cross the midline. The plan's band heights
hold only if the merge combines ``u_bank0`` with ``u_bank2`` and
``u_bank1`` with ``u_bank3`` first.

Three further tries were stopped. Clock wires estimated on M6 and M7 left
the detailed route at 532 violations, shorts of whole M7 tracks over
``u_bank1``. A global route adjustment of 0.35 raised the final
revision's overflow from 4,615 to 68,174. A 35 um wiring strip held the
detailed route at 1,582.

Results
-------

==============================  ========  ========  =========  ========  =====  ========  =======  ======
Run (base revision)             WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells     SLVT     Util.
==============================  ========  ========  =========  ========  =====  ========  =======  ======
1, placed outline, stock        -534.5    -573,806  -73.9      500,868   --     100,404   28.4%    29.9%
2, no neighbour repair          -436.5    --        -26.8      500,868   --     77,059    19.7%    --
3, buffers to their band        -239.5    --        -4.0       110,051   --     72,888    15.9%    --
4, north band 40.8 um           -357.1    --        3.9        80,025    384k   --        --       --
5, south band 70.1 um           -286.9    --        --         70,238    467k   --        --       --
6, wiring strip 25 um           -171.3    -25,625   11.9       7,293     0      72,083    15.4%    19.3%
7, as 6, 131 um banks           -264.0    -40,654   11.3       3,398     0      73,757    15.2%    18.5%
==============================  ========  ========  =========  ========  =====  ========  =======  ======

Rows 1 to 5 give slack after the global route's repair, rows 6 and 7 on
extracted wires after the last repair. Overflow is the global route's
first pass. DRC is the router's count: rows 4 and 5 stopped after the
first passes. Row 7 is the database in ``build/base/tl1``. Its clock
slew is 62.7 ps at ``u_bank2/clk`` and 58.5 ps at TT.

The final revision, with the flow of row 7, placed at +10.7 ps, had
-50.3 ps and +2.3 ps of hold after the tree and 4,615 tracks of
overflow. The detailed route took 1,991 s and left 85 violations. The
repair on extracted wires left 35 (shorts and spacing, all near
(270, 37) um, the south band's midline), and the reroute of the
violating nets cleared them:

.. code-block:: text

   6_final (SS)  worst_slack_ps -290.6  total_negative_slack_ps -56268.8  worst_hold_slack_ps 4.5
                 clock_slew_ps 83.9 at u_bank2/clk  cells 75733  slvt_share_pct 15.2
   router_violations: 5_2_detail_route 85, 5_route 35, 5_4_reroute 0

Its failing ends are the scheduler's ``gr_lanes`` (86 of the first 200),
the lane merge (74) and the head register (30).

The failing ends of row 7 are 161 of the lane merge's ``tex_data``
registers, then the scheduler's ``gr_lanes`` (20) and the bank write
data. On the worst, a lane of ``u_bank0`` goes 735 ps from the pin to
the register through a chain of small repair buffers, and the south
band's registers are clocked 100 ps before the partition pin. The N-S
trunk to the south band crosses the array with no row for a repeater,
and routed on M7 it is faster than its M5 estimate.

.. code-block:: text

   u_bank0/tx_data[823] (tl1_bank)           644.5
   wire63661/Y (BUFx12f)  51.3 fF            865.4
   rebuffer40929/A                           964.2
   u_merge.tex_data[823]$_DFF_P_/D          1379.1
   data required time                       1115.1   slack -264.0

Hold at TT and FF reads -940 and -1,564 ps at the ``clk_axi``
registers' scan enables. These are paths from ``scan_en`` under the
flow's multicycle of 5 and 4 ``clk`` periods, which lands on a
``clk_axi`` edge. Their scan enable arrives 4.3 ns after the clock at
SS. The functional worst at FF is -2.4 ps
(``u_regs.read_error``).

The sign-off command's layout checks on row 7:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 166 s
   PASS  grid         7 of 7 items passed, 588 s
   FAIL  macros       11 of 12 items passed, 850 s
           fail pending/*: nothing fails under the pending row tl1:macros: remove the row
   PASS  routing      6 of 6 items passed, 1098 s

Run times and peak memory of row 7 (``log/times.tsv``; the final
revision's detailed route took 1,991 s at 3.7 GB, its repair 682 s and
the reroute 116 s): global placement
27 s (0.9 GB), detailed placement 57 s (0.9 GB), clock tree 10 s and
81 s (1.2 GB), global route with repair 115 s (1.5 GB), detailed route
230 s (3.3 GB), repair on extracted wires 112 s (2.9 GB), final database
16 s (1.5 GB), reports 5 s a corner, GDS merge 76 s (1.8 GB).

Not run: the sign-off command's timing, electrical, DRC, LVS, antenna
and IR checks, and flat timing across the partitions. Slacks rest on
the partitions' ideal-clock views and the macros' typical-only timing,
and are estimates.

Final revision, violating nets routed again
-------------------------------------------

A new stage, ``5_4_reroute``, takes up the nets that the router's
violations name after the repair on extracted wires and routes them
again on their own. On the final revision's top it took up 42 nets and
left no violation, in about one minute on four threads (the same with
six). The final revision then reached its final database and GDS. A
first final database at -477.8 ps came from a stopped experiment's routed
database (the 35 um wiring strip) and is not a result of the committed
flow; rebuilt with the committed flow:

.. code-block:: text

   5_4_reroute   router_violations 0
   6_final       worst_slack_ps -290.6  total_negative_slack_ps -56268.8  worst_hold_slack_ps 4.5

Its setup misses lie on the same lane merge paths as the base revision's.
At this stage CI took the final top only as far as its routed database,
and the sign-off command was not run on it. The flow that followed, with
partition views that carry their clock latency and repeaters at the pins
between the bank rows, is recorded in :doc:`tl1_top_views`; CI now takes
both tops to GDS.
