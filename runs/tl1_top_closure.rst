Top, setup closure at the texel port and the scheduler
======================================================

The top of the last flow missed setup by 307.3 ps (base) and 364.5 ps
(final) in its own report at SS. Its worst paths fell in three groups,
each read from the routed reports of ``make final``:

- The lower bank partitions' scan outputs in func mode. The repeater of
  ``u_bank2/scan_out[7]`` stood in the north band while its port stood on
  the south edge, so the partition's output cell drove 50.6 fF across the
  upper partition (602.7 ps, 479 ps of slew), and ``scan_out[51]`` missed
  by 364.5 ps.
- The lane merge. The texel ports were spread over the whole array's
  width, so lane 0's merge register stood at x = 130 um and took bank 1's
  lane 0 from x = 270 um, through 300 um of wire and weak slew buffers
  (-177.0 ps at ``u_merge.tex_data[3]``).
- The scheduler's grant and head logic, about twenty levels from the head
  and fill-table registers (-168.7 ps at ``u_scheduler.gr_lanes[67]``).

The clock also worked against the lane merge. After routing, the merge's
registers were clocked 37 ps before the mean of the top's registers
(391.6 against 428.4 ps) and about 60 ps before the partitions' texel
registers. The tree stage had judged them on M5's wire figures, which put
them 6 ps early. The trunk that feeds them crosses the array on M5 to M7
with double spacing, and routed it measured about 16 ohm and 0.13 fF a
micron, against 19 ohm and 0.17 fF for M5.

Changes
-------

- The texel port spans one partition's width, centred between the bank
  columns, so each lane's ports stand below its merge (``flow/tl1/pins.tcl``).
- A pin repeater's band follows the place of a cell that is already placed
  (a port buffer), and a bank partition's scan ports go on the north or
  south edge (``flow/tl1/bands.tcl``, ``flow/tl1/pins.tcl``).
- The tree stage estimates clock wires at the routed trunks' figures and
  delays a clock gate whose registers are more than 10 ps early. The lane
  merge's gate aims 20 ps after the mean, inside the 42.4 ps that a port
  register may stand from it (``flow/tl1/cts.tcl``).
- The top's repair prices period higher against area, closes the ends
  within reach and runs more rounds. Its log had stopped at -28 ps on the
  placement estimate with 382% of the cells' area free, pricing 1% of
  period at 2.7% of area (``tools/tl1_repair.tcl``).
- The ``clk_axi_phase`` port register ahead of the divider (RTL, see the
  plan's section "RTL freeze").
- The FF hold repair keeps 15 ps in hand, since the SS repair after it took
  up to 12.5 ps back on the lane merge's scan paths. The repair hooks now
  count the level's ``route.tcl`` among their inputs, which they read.
- The AXI inputs' hold is met from 50 ps before ``clk``'s mean, for shift
  mode, where ``clk_axi`` is ``clk`` behind the test multiplexer.

Results
-------

From the flow's own reports (``6_final`` at SS, ``6_report_FF`` at FF) on
extracted wires with propagated clocks. TNS in ns, the others in ps.

==========================================  ========  ========  =========  =========  ===========  ===========
Flow                                        Base WNS  Base TNS  Final WNS  Final TNS  Hold SS b/f  Hold FF b/f
==========================================  ========  ========  =========  =========  ===========  ===========
last flow (b39c018)                         -307.3    -43.9     -364.5     -49.0      18.5 / 11.7  3.9 / 5.1
port span, repeater band, gate balance      -135.6    -28.8     -150.1     -19.7      18.6 / 18.3  -1.8 / 5.1
and scan ports on band edges (238d166)      -163.7    -32.0     -114.0     -17.9      20.2 / 19.4  3.9 / 5.1
and repair settings, divider register       -53.7     -0.85     -59.2      -1.04      16.7 / 16.8  2.1 / 5.2
and the lane merge 20 ps late               -75.0     -0.41     -32.3      -0.06      12.5 / 19.6  -7.4 / 5.2
and 15 ps of FF hold margin                 -75.0     -0.43     -33.2      -0.06      17.3 / 19.6  -3.2 / 3.7
and AXI shift hold (2c0e4ab)                -28.6     -0.16     -111.8     -1.49      14.3 / 29.7  4.0 / 13.0
==========================================  ========  ========  =========  =========  ===========  ===========

Every run routed with no router violations, and the whole flow of a top
took 6 to 19 minutes on four threads (13 to 19 with the repair settings).
The last change alters the constraints that every stage reads, so the
whole flow ran again: the final revision's worst end went from -33.2 to
-111.8 ps on the same kind of path, the lane merge from ``u_bank1``, which
shows how much these ends move with the route of one wire across a
partition.

The ends that still missed were the bank partitions' own outputs. Their
output cells were sized for the 5 fF of a port, and at the top they drive
30 to 60 fF across a partition: ``u_bank0/tx_mask[20]`` took 604 ps at
47.2 fF with 404 ps of slew, and ``u_bank3/scan_out[7]`` 535 ps at
29.2 fF. The same wires gave the 850 slew misses of the whole sign-off run
of 238d166 (worst 644.9 ps at ``pin_repeater_u_bank0_tx_data_924_/A``).

Bank outputs timed into 60 fF
-----------------------------

The bank partition's constraints now put 60 fF on its texel, retire and
scan outputs, so that its output buffers are sized for the top's wire. In
the final revision's view the clock-to-output of ``tx_data[3]`` at the
lightest load fell from 449.8 to 354.2 ps, and the pin's own capacitance
from 19.0 to 0.2 fF.

=========================  ========  ===========  ========  ========  ========  =================
Run (58aac55)              Revision  Setup (ps)   TNS (ps)  Hold SS   Hold FF   Utilization
=========================  ========  ===========  ========  ========  ========  =================
``tl1_bank``, 5 fF         final     +55.4        0         +14.8     +1.3      62.5%
``tl1_bank``, 60 fF        final     +47.1        0         +13.3     +3.5      64.0%
``tl1_bank``, 5 fF         base      +56.1        0         +15.0     +1.0      55.5%
``tl1_bank``, 60 fF        base      +45.0        0         +18.0     +5.1      56.8%
``tl1``, bank views 60 fF  final     -0.1         -0.1      +16.9     +3.7      --
``tl1``, bank views 60 fF  base      +11.4        0         +26.5     +12.4     --
=========================  ========  ===========  ========  ========  ========  =================

All routed with no router violations. One end of the final top still
misses, by 0.1 ps, at ``u_merge.tex_data[811]``. Both bank revisions pass
every check of the sign-off command at 58aac55, and the command's slack
check alone on the two tops gives the base top's setup met and the final
top -0.2 ps at that end, with hold misses of a few ps at FF
(runs/signoff_runs.rst).

The scheduler's paths met once the repair could spend area. The base
revision's worst grant path varied by about 30 ps from one placement to
the next (-135.6 and -163.7 ps before the repair settings).
