Bank partition, first routing
=============================

The base revision of the bank partition was taken from its placement
through the clock tree, routing, fill and the GDS merge in the outline of
:doc:`tl1_bank_outline` (160.4 x 135.0 um). Each stage runs at the slow
corner unless named otherwise, on four threads.

Clock tree
----------

The tree is built on the registers alone, with LVT buffers (``BUFx4f`` to
``BUFx12f``), a skew limit of 30 ps and clock wires estimated on M5. The
eight data banks' clock pins are taken off ``clk`` while it is built and
joined to it afterwards. The first try joined each bank to the nearest leaf
net of the register tree. Each leaf buffer (``BUFx4f``) then drove two
25 fF macro clock pins besides its registers, and 42 register clock pins
under four leaves saw 215 ps of slew:

.. code-block:: text

   clock_slew_ps 215.5 at g_bank[1].u_slice.u_write_buffer.valid[0]$_DFF_P_/CLK

Each bank now has a ``BUFx6f`` of its own beside its clock pin, driven
from the net that feeds the nearest leaf buffer, so that the bank is
clocked at the depth of the registers around it. The worst clock pin slew
fell to 58.2 ps, and the hold repair after the tree needed 706 buffers
instead of 2,588. With a slew aim of 60 ps the routed tree reached 61.0 ps
at the slow corner, over the 60 ps clock pin limit, so the aim is now
50 ps (52.0 ps routed).

Hold at the fast corner
-----------------------

Each stage loads one corner. The second run repaired hold at the slow
corner only, and the sign-off command's layout and slack checks on its
database gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  macros       7 of 7 items passed, 180 s
   PASS  routing      6 of 6 items passed, 294 s
   FAIL  slack        32 of 36 items passed, 372 s
   fail hold/func/TT: -0.008758 ns ... 13 of 11446 endpoints miss
   fail hold/func/FF: -0.024406 ns, g_bank[4].u_slice.u_write_buffer.g_entry[1].entry_data[92]$_DFF_P_/QN
        to g_bank[4].u_slice.u_sram.u_macro/wd_in[92]; 663 of 11446 endpoints miss

The misses are short paths into the banks' write data pins, whose 50 ps
hold holds at every corner while the data path is fastest at FF. The slow
corner's setup (+62.7 ps) and hold (+10.0 ps) agreed with the flow's own
report on the extracted database (+58.6 and +8.6 ps).

A third run added a hold repair at the fast corner after the tree and
again on extracted wires after routing, each stage loading the FF
libraries. With buffers alone the first of these took 3,979 cells and
moved registers up to 90 um from their leaf buffers (200 ps of clock pin
slew), because the router's repair places a crowded die again behind the
tree. With the delay cells (``HB*``) freed, cells held in place and the
same repair in the other stages told to move nothing, it took 1,659 cells.
The estimate on the placement was no guide to the routed fast corner,
though: after detailed routing it still read -20.7 ps, and the repair on
extracted wires stopped at -14.4 ps because most of its new cells found no
room to route (``RCX-0953``). The extra cells also cost the slow corner:

.. code-block:: text

   6_final (SS)  worst_slack_ps -32.6  total_negative_slack_ps -108.1  worst_hold_slack_ps 0.1
                 clock_slew_ps 62.0 at g_bank[7].u_slice.u_write_buffer.g_entry[1].entry_data[1]$_DFF_P_/CLK
   6_report_TT   worst_hold_slack_ps -1.5, 2 endpoints
   6_report_FF   worst_hold_slack_ps -14.8, 172 endpoints

Detailed routing took 920 s instead of 97 s and left 19 violations, which
the repair's reroutes cleared. The fast corner stages were taken out
again, and the committed flow is that of the second run, with reports at
the typical and fast corners added. Hold at the fast corner stays open:
the next attempt is a repair on extracted wires alone at FF, on a
placement that leaves room beside the banks' write data pins.

Results
-------

Figures of the base revision on extracted wires. Hold at TT and FF comes
from the flow's own report in a session of that corner (``6_report_TT``,
``6_report_FF``), which read within 3 ps of the sign-off command's figures
for the same database.

==========================  ========  ========  ========  =======  =======  =====  ======  ===  ============
Run                         WNS (ps)  TNS (ps)  Hold SS   Hold TT  Hold FF  Clock   Cells  DRC  Cell area
                                                (ps)      (ps)     (ps)     slew                 (um2)
==========================  ========  ========  ========  =======  =======  =====  ======  ===  ============
1, macros on leaf nets      38.6      0         16.1      --       --       61.0   34,758  0    5,428.1
2, slew aim 50 ps           58.6      0         8.6       -8.8     -24.4    52.0   34,808  0    5,443.4
3, FF hold stages           -32.6     -108.1    0.1       -1.5     -14.8    62.0   36,344  0    5,572.6
4, flow of run 2 again      58.6      0         8.6       -5.9     -22.1    52.0   34,808  0    5,443.4
==========================  ========  ========  ========  =======  =======  =====  ======  ===  ============

Clock slew is the slowest edge at a register or macro clock pin at the slow
corner, in ps. Run 2's TT and FF figures are the sign-off command's. Run 4
reproduced run 2 (same cells, area, slack and overflow), and its database
is the one in ``build/``. The SLVT share is 11.6% of the cells (limit 28%),
and utilization of the free area after routing 53.9%.

Routing
-------

The global route uses M2 to M6 with a 25% capacity reduction on each
layer, and signal pins are reached from M1. The crowding lies along the
south edge, where the 1,056 texel and mask wires leave above the texel
select, and along the north edge under the write data pins. Every gcell
edge over its reduced capacity still had free tracks, and the router rated
the die as closable. The second run's detailed route ended with no
violations after five iterations in 97 s.

The merged GDS holds the standard cells' layouts. The platform ships no
layout for ``fakeram_256x128``, so the macros stay as their abstracts (cell
outline and pins) in the GDS, and the merge lists them as allowed empty.

Final revision
--------------

The final revision went through the same flow as far as the global route,
which was stopped after it. The repair after the tree left hold at -67.0 ps
with the rows packed (``RSZ-9481``: 88 hold fixes without room) at 59.7%
of the free area. The global route's first pass left 42,067 tracks over
the reduced capacity, against 8,302 in the base revision, with 57% of the
die over what detailed routing can fill and up to 160% near the north
edge. Its repair added 3,611 hold buffers, and the router's repair placed
the crowded die again behind the tree:

.. code-block:: text

   5_1_global_route  worst_slack_ps -463.4  total_negative_slack_ps -126096.5
                     worst_hold_slack_ps -161.4
                     clock_slew_ps 285.2 at g_bank[5].u_slice.u_write_buffer.g_entry[1].entry_data[9]$_DFF_P_/CLK

At 58% the final revision does not route in this outline with this flow.
The write buffers' hold paths and the crowding at the north and south
edges come first: a larger outline for both revisions, or room kept free
beside the write data pins, are the next attempts.

Not run: the sign-off command's DRC, LVS, antenna, IR drop and electrical
checks, and any check of the fast corner's repair by the command.

Final revision in the shared outline
------------------------------------

The final revision's buffered read first copied the matched write-buffer
entry into a register of its own, 1,024 flip-flops a partition. A matched
entry can neither retire nor reload in the cycle of its read, so the RTL now
registers a one-hot select of the entry and reads the entry again one cycle
later. The final revision's placed cell area fell from 14% to 10.6% over the
base revision's.

The outline was then lowered from 135.0 to 131.0 um, so that the final
revision places at 58.5% of the free area. Its detailed route stopped after
nine iterations with 104,040 violations (base revision: 25). The global
route's overflow lay in the south third of the die, above the texel
select:

.. code-block:: text

   GRT-9038 Overflow: 47910 tracks on 28700 gcell edges, 123 edges short of tracks.

The free area counts the four 6 um pin channels in the macro row (2,016 um2
of 9,452), but a halo of 3 um on each side of a bank had kept every row out
of them, so the cells packed the bands north and south of the row to 76%.
With a halo of 1 um the channels hold 4 um of rows each, and the registers
that drive the write data pins and take the read data move into them. The
overflow fell to 21,057 tracks with no gcell edge short, and both revisions
routed with no violations.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

In the first of those runs the banks' clock pins still hung one level
above the nearest register leaf. The write buffer registers sit behind a
clock gate and a leaf buffer, and the banks were clocked 20 to 30 ps after
them at FF, so the 50 ps hold of the write data pins was missed:

.. code-block:: text

   g_bank[4].u_slice.u_sram.u_macro/wd_in[78]   194.3  181.8  -12.5 (VIOLATED)

Each bank's clock buffer now hangs two levels further up the tree
(``clock_macro_lift``), so the banks are clocked about 18 ps before the
write buffers at FF. No write data pin misses hold at any corner, and the
paths into the banks were not among the 200 worst setup endpoints. What is
left at FF are scan shift paths between registers under different clock
gates, a few ps each.

================================  ========  ========  =======  =======  =======  =====  ======  =======  =============
Run (160.4 x 131.0 um)            Revision  WNS (ps)  Hold SS  Hold TT  Hold FF  Clock  Cells   DRC      Utilization
                                                      (ps)     (ps)     (ps)     slew                    placed/routed
================================  ========  ========  =======  =======  =======  =====  ======  =======  =============
5, halo 3 um                      final     --        --       --       --       --     --      104,040  58.5% / --
6, halo 1 um                      base      52.7      19.0     4.5      -12.5    50.4   33,939  0        52.9% / 55.7%
6, halo 1 um                      final     51.7      14.7     0.7      -17.4    54.4   39,785  0        58.5% / 61.9%
7, banks one level up             base      40.3      21.2     10.0     -11.4    50.8   33,973  0        52.9% / 55.9%
7, banks one level up             final     62.8      15.3     6.5      -5.4     58.2   39,962  0        58.5% / 62.2%
8, banks two levels up            base      56.1      16.3     7.3      -3.6     50.2   33,675  0        52.9% / 55.4%
8, banks two levels up            final     54.7      14.9     4.2      -9.3     53.4   40,031  0        58.5% / 62.4%
================================  ========  ========  =======  =======  =======  =====  ======  =======  =============

Figures are the flow's own reports on extracted wires, one corner per
session. Run 8's FF misses are 5 (base) and 16 (final) scan shift paths.
Detailed routing took 94 s (base) and 193 s (final) on four threads, at
1.6 and 1.7 GB. The base revision's 52.9% stays short of the 54% that the
specification names for it, since the two revisions share the outline that
the final revision fills to 58%.
