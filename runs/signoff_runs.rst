Whole sign-off runs
===================

Each run is the sign-off command on every check of one level and revision,
``signoff run signoff/LEVEL.toml -D rev=REV -j 4``, on the database that
``make final`` built from the commit named. The second run of each bank
revision and the tag's run wrote their main figures to ``runs/signoff.csv``
(``--record``). Slack is in ps, at the corner named, on the command's own
extraction with 5% OCV and the specification's uncertainty. Memory is the
peak of the whole run.

============  ========  =======  ================  ========  =======  =======  =======  =======  ===  ==========  =======
Level         Revision  Commit   Verdict           Setup SS  Hold SS  Hold TT  Hold FF  IR drop  DRC  Time        Memory
============  ========  =======  ================  ========  =======  =======  =======  =======  ===  ==========  =======
``tl1_bank``  base      9fb6aa6  FAIL (3 checks)   --        --       --       -4.6     --       0    31 m        4.5 GB
``tl1_bank``  base      6c7c766  PASS              70.5      16.4     7.6      0.6      0.54%    0    33 m        5.1 GB
``tl1_bank``  final     373d4d9  FAIL (record)     --        --       --       --       --       0    about 35 m  --
``tl1_bank``  final     373d4d9  PASS              56.6      14.7     10.0     0.5      0.57%    0    36 m        5.6 GB
``tl1_tag``   both      5384d66  FAIL (structure)  50.9      22.1     14.8     2.6      0.65%    0    51 m        10.6 GB
``tl1_tag``   both      d650d4a  PASS              50.9      22.1     14.8     2.6      0.65%    0    39 m        --
``tl1``       base      d650d4a  FAIL (7 checks)   -257.3    11.9     7.9      -1.4     1.52%    0    115 m       --
``tl1``       final     238d166  stopped (OOM)     -124.1    --       --       -4.6     --       --   137 m       --
``tl1_bank``  base      58aac55  PASS              58.5      18.5     12.4     3.3      0.46%    0    30 m        --
``tl1_bank``  final     58aac55  PASS              53.1      14.7     8.1      3.2      0.53%    0    31 m        --
``tl1``       base      b7843a3  FAIL (levels)     3.6       -5.8     -10.3    -13.1    1.52%    0    240 m       37.2 GB
``tl1_tag``   both      5f8e6fc  PASS              50.9      22.1     14.8     2.6      0.65%    0    49 m        10.6 GB
``tl1``       final     3ec2f07  FAIL (levels)     -8.1      16.0     3.9      -4.5     0.52%    0    188 m       31.2 GB
``tl1``       base      bafcf9f  FAIL (pending)    9.4       20.1     10.2     3.0      0.47%    0    188 m       --
``tl1``       final     bafcf9f  FAIL (pending)    6.4       15.7     10.7     4.1      0.57%    0    171 m       --
============  ========  =======  ================  ========  =======  =======  =======  =======  ===  ==========  =======

The first base run of the bank partition failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 51 s
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": gr_line[11], gr_line[14], gr_line[17], gr_line[20], gr_line[23] and 4 more
   FAIL  slack        34 of 36 items passed, 1002 s
           fail hold/func/FF: -0.004553 ns (at least 0), u_texel_select.read_lane_word[99]$_DFF_P_/QN to g_bank[5].u_slice.u_write_buffer.g_entry[1].entry_data[2]$_DFF_P_/SI; 6 of 11446 endpoints miss, by 0.01128 ns in all
           fail hold/shift/FF: -0.004553 ns (at least 0), ... 6 of 16631 endpoints miss, by 0.01128 ns in all
   FAIL  record       runs/signoff.csv has no row for tl1_bank-base: run once with --record, and commit it

The unread inputs are the half-line bit of each bank's grant, used only at
four banks, and ``test_mode``, which only the top's clock wrapper reads.
Both are now listed with their reason in the bank's configuration. The
hold misses are scan shift paths between registers under different clock
gates; the hold repair at FF on extracted wires (``5_3_hold_FF``) mended
them. The second runs of both revisions end:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 820 s
   PASS  routing      6 of 6 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 1972 s
   SIGNOFF PASS tl1_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   SIGNOFF PASS tl1_bank-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tag partition's run failed only on an unread ``test_mode`` input:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 78 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   SIGNOFF FAIL tl1_tag (not signed off): 26 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

With the input listed, the whole tag run was repeated on the same layout
and passes every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2189 s
   SIGNOFF PASS tl1_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The first whole run of the base revision's top (``patience = 4``, at
177c46f) was stopped by the kernel after 35 minutes at 27.5 GB, while CI
ran beside it on the same machine. The second, run alone, was cut off by
the end of a working session after 62 minutes, having passed every check
it reached. The third, at d650d4a with six jobs and the tag's run beside
it, ran to its end in 115 minutes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3461 s
           fail slew/func/SS: 878 pins over; worst rebuffer49013/A 0.5415 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 3462 s
           fail setup/func/SS: -0.25727 ns, u_bank0/tx_data[823] to u_merge.tex_data[823]$_DFF_P_/D; 760 of 26274 endpoints miss
           fail hold/func/FF: -0.001365 ns, u_scheduler.gr_line[50]$_DFF_P_/QN to u_forward.sector_data[26]$_DFF_P_/SI
           fail setup/shift/SS: -2.1942 ns, scan_en to u_regs.s_axi_rdata[12]$_DFFE_PP_/SE; 327 of 38162 endpoints miss
           fail hold/shift/FF: -0.015507 ns, s_axi_aresetn to u_regs.aresetn_q$_DFF_P_/D; 19 of 38162 endpoints miss
   FAIL  clocks       9 of 13 items passed, 5628 s
           fail port_skew/func/SS/clk: 0.29721 ns (at most 0.04235), u_clock.phase_q$_DFF_P_/CLK at 0.09106, mean 0.3883
   FAIL  ir           0 of 2 items passed, 6870 s
           fail drop/VDD: 1.516 % (at most 1), 10.6 mV at u_tag (51.537, 190.559)
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row tl1:levels: remove the row
   ERROR goals        4 of 6 items passed, 0 s
           error aspect_width_height: this run measured no figure width_um
   ERROR faults       3 of 4 items passed, 37 s
           error floorplan_all_slvt: the command prints 'are SLVT' without the fault too
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tl1-base (not signed off): 23 passed; failed: ir, clocks, electrical, levels, goals, faults, record; open: slack

Lock, design, bench, coverage, mutants, gate-level simulation, equivalence,
the RTL checks, structure, crossings, placement, macros, grid, routing,
power (453.6 mW), DRC, LVS, corners, parasitics and the SDC checks pass.
Two of the failures were the project's configuration and are mended: the
pending row for the levels check is gone, and the planted SLVT fault now
expects the floorplan script's failing line. The outline's aspect goals
named the figures ``width_um`` and ``height_um``, which the command does not
measure. That was an error of the limits, which now name ``die_width_um``
and ``die_height_um``. The record is written by a run with ``--record``, which this one was not.
The rest are design misses and stand in ``signoff/pending``:

- Setup in func mode, on the texel wires from the upper bank partitions,
  and the shift-mode scan enable tree into the register block (see
  runs/tl1_top_views.rst for both causes).
- Slew. Repair buffers of the upper partitions' texel pins stand in the
  north band, across the array from their loads, and drive wires of
  several hundred um.
- Port register skew. The divider of ``clk_axi`` samples the
  ``clk_axi_phase`` port, and is clocked about 300 ps early so that
  ``clk_axi`` lines up with ``clk``.
- IR drop, 1.52% against the top's 1.0% share, at the tag partition,
  which draws 146.8 mW through the top's M7 straps.

A whole run of the final revision's top on the same flow was started and
stopped after 16 minutes, when the flow changed (runs/tl1_top_views.rst).
A second, on the new flow with the port register ahead of the ``clk_axi``
divider, was stopped when its gate-level simulation failed (gatesim 10 of
20 items, every run from random start state seed 3) and that RTL change
was taken back. The final revision's top has no complete whole run.

A whole run of the base revision's top on the present flow (with
``--record``) passed lock, design, equivalence, the bench, coverage,
placement, gate-level simulation (20 of 20 items), crossings, grid (7 of
7), mutants and the RTL checks in its first 33 minutes, and was then
stopped, with the flat timing runs beside it, when the shell that had
started them was restarted. Its slack, electrical, clock,
IR, DRC and LVS checks were not reached.

Top, closure runs
-----------------

A whole run of the final revision's top at 238d166 (``-j 6``,
``--record``) reached 25 checks in 137 minutes and was then stopped by the
kernel for memory, in its DRC check (230 of 344 windows), when two partial
runs of the newer tops started beside it; the run's own process held
35 GB. Its routing, IR, DRC, LVS, levels, goals and record checks have no
result. Lock, size, structure, design, equivalence, coverage, the bench,
crossings, placement, gate-level simulation (20 of 20), the RTL checks,
mutants, power, parasitics, corners, exceptions, constraints, the SDC
checks and the grid passed. The rest:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2857 s
           fail slew/func/SS: 850 pins over; worst pin_repeater_u_bank0_tx_data_924_/A 0.6449 ns (at most 0.32), u_bank0/tx_data[924] 0.6154 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed, 2859 s
           fail setup/func/SS: -0.12411 ns (at least 0), u_bank1/tx_data[450] to u_merge.tex_data[450]$_DFF_P_/D; 516 of 26274 endpoints miss, by 13.18 ns in all
           fail output_setup/func/SS: -0.069984 ns (at least 0), u_fill.fill_credit$_SDFF_PP0_/QN to fill_credit; 4 of 1210 endpoints miss, by 0.1304 ns in all
           fail hold/func/FF: -0.004646 ns (at least 0), scan_in[25] to u_tag/scan_in[13]; 3 of 26274 endpoints miss, by 0.009333 ns in all
           fail hold/shift/SS: -0.033761 ns (at least 0), s_axi_rready to u_regs.s_axi_rvalid$_DFF_P_/D; 17 of 38162 endpoints miss, by 0.2663 ns in all
   OPEN  clocks       8 of 13 items passed, 7838 s
           fail port_skew/func/SS/clk: 0.38484 ns (at most 0.04235), u_clock.phase_q$_DFF_P_/CLK at 0.04989, mean 0.4347; 35 of 2241 port registers over

The slew and setup misses are the bank partitions' outputs driving the
wire across a partition, the shift hold misses are the AXI inputs, and
the port skew is the ``clk_axi`` divider (runs/tl1_top_closure.rst). Each
is changed at a later commit: the bank partition now times those outputs
into 60 fF, the flow meets the AXI inputs' hold for shift, and a port
register samples ``clk_axi_phase`` ahead of the divider.

Both bank revisions were built and signed off again at 58aac55, with their
outputs timed into 60 fF, and both pass (rows above). The tops of 58aac55
have no whole run. Their slack, electrical and clock checks were run alone
(``signoff run signoff/tl1.toml -D rev=REV --only slack,electrical,clocks``):

.. code-block:: text

   tl1-final at 58aac55
   OPEN  electrical   7 of 13 items passed, 1667 s
           fail slew/func/SS: 122 pins over; worst load_slew110609/A 0.4671 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1669 s
           fail setup/func/SS: -0.00016 ns (at least 0), u_bank1/tx_data[811] to u_merge.tex_data[811]$_DFF_P_/D; 1 of 26276 endpoints miss
           fail hold/shift/FF: -0.001298 ns (at least 0), u_regs.read_data[1]$_DFFE_PP_/QN to u_regs.s_axi_rdata[5]$_DFFE_PP_/SI; 4 of 38165 endpoints miss

   tl1-base at 58aac55
   OPEN  electrical   7 of 13 items passed, 1723 s
           fail slew/func/SS: 139 pins over; worst wire135579/A 0.4666 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 1724 s
           fail hold/func/FF: -0.00685 ns (at least 0), scan_in[12] to u_tag/scan_in[0]; 2 of 26276 endpoints miss
           fail hold/shift/SS: -0.005846 ns (at least 0), s_axi_awaddr[5] to u_regs.invalidate_request$_DFF_P_/D; 3 of 38165 endpoints miss
           fail hold/shift/TT: -0.010264 ns (at least 0), s_axi_awaddr[5] to u_regs.invalidate_request$_DFF_P_/D; 15 of 38165 endpoints miss
           fail hold/shift/FF: -0.013111 ns (at least 0), s_axi_awaddr[5] to u_regs.aw_control$_DFF_P_/D; 37 of 38165 endpoints miss

The base top's setup passes at every corner and mode. The bank outputs'
change took the slew misses from 850 to 122 and 139 pins; the rest sit on
repair buffers of long wires and wait for their own analysis. The clock
checks of both runs were still in their constraint audit after an hour and
were stopped unfinished, so the port register skew of 58aac55, where a
port register now samples ``clk_axi_phase`` ahead of the divider, is not
measured.

Whole run of the base top at b7843a3
------------------------------------

The base top of 58aac55 (unchanged at b7843a3) had its whole run with
``--record``, six jobs, in 4 h 0 min at a peak of 37.2 GB. Flows and
partial runs shared the machine for most of it.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 3709 s
           fail slew/func/SS: 139 pins over; worst wire135579/A 0.4666 ns (at most 0.32), load_slew113609/A 0.4528 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 3744 s
           fail hold/func/FF: -0.00685 ns (at least 0), scan_in[12] to u_tag/scan_in[0]; 2 of 26276 endpoints miss
           fail hold/shift/FF: -0.013111 ns (at least 0), s_axi_awaddr[5] to u_regs.aw_control$_DFF_P_/D; 37 of 38165 endpoints miss
   PASS  drc          3 of 3 items passed, 13052 s
   OPEN  clocks       11 of 13 items passed, 13196 s
           fail port_skew/shift/SS/clk: 0.38903 ns (at most 0.25), u_clock.phase_q$_DFF_P_/CLK at 0.05255, mean 0.4416; 1 of 11860 port registers over
           fail port_skew/shift/TT/clk: 0.29179 ns (at most 0.25), u_clock.phase_q$_DFF_P_/CLK at 0.03591, mean 0.3277; 1 of 11860 port registers over
   OPEN  ir           0 of 2 items passed, 14020 s
           fail drop/VDD: 1.516 % (at most 1), 10.6 mV at u_tag (51.537, 190.559)
   FAIL  levels       1 of 2 items passed, 0 s
           fail tl1_tag: build/signoff/tl1_tag/report.json says PASS, but changed since: rtl/tl1_clock_wrapper.sv
   SIGNOFF FAIL tl1-base (not signed off): 24 passed; failed: levels; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, record

Setup passes at every corner and mode (+3.6 ps at SS in func), and so do
DRC, LVS, routing, the grid, the macros, the constraint checks, the bench,
gate-level simulation, equivalence, mutants and coverage. Hold misses by
6.9 ps at FF in func into the tag partition and by up to 13.1 ps at FF in
shift on the AXI inputs; slew misses at 139 pins; the IR drop is 1.52% at
the tag partition. The flow of 9bbb324 addresses the hold and IR misses
(runs/tl1_top_grid_and_extraction.rst).

The port register skew in func mode passes: the port register ahead of
the ``clk_axi`` divider took the divider out of that count. In shift mode
``scan_en`` reaches every scan flip-flop, so every register is a port
register, the divider among them, and it is clocked 389.0 ps before the
mean at SS against 250 ps, as it must be for ``clk_axi`` to arrive with
``clk`` in func mode. The levels check failed because the tag partition's
whole run (d650d4a) predates the change of ``rtl/tl1_clock_wrapper.sv``,
which the tag's design file lists. The tag partition was run again at
5f8e6fc and passes with the same figures (row above). The record check wrote the run's figures to ``runs/signoff.csv``.

Whole run of the final top at 3ec2f07
-------------------------------------

The final top on the flow of 9bbb324 (the M7 pairs every 5.4 um, the tag
partition's branch repeater and the AXI inputs' hold from 80 ps) had its
whole run with ``--record``, six jobs, in 3 h 8 min at a peak of 31.2 GB,
with the tag partition's run and the base top's flow beside it.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 4860 s
           fail slew/func/SS: 168 pins over; worst rebuffer40390/A 0.5314 ns (at most 0.32), rebuffer40798/A 0.5141 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 4870 s
           fail setup/func/SS: -0.008093 ns (at least 0), u_bank1/tx_data[837] to u_merge.tex_data[837]$_DFF_P_/D; 1 of 26276 endpoints miss
           fail hold/shift/FF: -0.004498 ns (at least 0), u_regs.read_data[5]$_DFFE_PP_/QN to u_regs.s_axi_rdata[6]$_DFFE_PP_/SI; 13 of 38165 endpoints miss
   OPEN  clocks       11 of 13 items passed, 10627 s
           fail port_skew/shift/SS/clk: 0.33634 ns (at most 0.25), u_clock.phase_q$_DFF_P_/CLK at 0.05888, mean 0.3952; 1 of 11860 port registers over
           fail port_skew/shift/TT/clk: 0.25224 ns (at most 0.25), u_clock.phase_q$_DFF_P_/CLK at 0.04272, mean 0.295; 1 of 11860 port registers over
   PASS  ir           2 of 2 items passed, 10988 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail tl1_tag: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL tl1-final (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, record

IR drop passes at 0.52% (3.6 mV), and DRC, LVS, routing, the grid, the
macros, the constraint checks, the bench, gate-level simulation,
equivalence, mutants and coverage pass. Func mode's hold is met at every
corner (+0.8 ps at FF). The levels check ran while the tag partition's
own run was rewriting its folder, so it found no report there. Run alone
afterwards (``--only levels``), the levels check passes on both tops. The
record check wrote the run's figures to ``runs/signoff.csv``. The shift
hold misses are the register block's scan path, which the flow of db43fb8
pads (runs/tl1_top_grid_and_extraction.rst).

The kit has no antenna rules, so the antenna check does not apply at any
level, and the DRC check uses the kit's deck as installed. Every figure
through a macro rests on its typical-only timing view with a 10% derate and
is an estimate.


Whole runs of both tops on the flow of bafcf9f
----------------------------------------------

Both tops of bafcf9f (the repeaters between the bank rows, the divider off
the chains and the ECO on the sign-off parasitics, runs/tl1_top_channel_and_eco.rst)
had their whole runs side by side with ``--record``, seven jobs each,
with 43 GB of swap beside the 47 GB of memory.

The final top's run took 2 h 51 min. The two runs together held up to
46 GB of memory and 24 GB of swap.

.. code-block:: text

   tl1-final, layout of bafcf9f
   FAIL  electrical   13 of 14 items passed, 3972 s
           fail pending/*: nothing fails under the pending row tl1:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 3978 s
           fail pending/*: nothing fails under the pending row tl1:slack: remove the row
   PASS  drc          3 of 3 items passed, 8424 s
   OPEN  clocks       11 of 13 items passed, 9488 s
           fail slew/func/TT: 65.359 ps (at most 60), u_clock.phase_q$_DFF_P_/CLK; 1 of 11860 pins over
           fail slew/shift/TT: 65.359 ps (at most 60), u_clock.phase_q$_DFF_P_/CLK; 1 of 11860 pins over
   PASS  ir           2 of 2 items passed, 9913 s
   PASS  routing      6 of 6 items passed, 10218 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL tl1-final (not signed off): 27 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, record

Setup and hold are met at every corner and mode (+6.4 ps at SS, +4.1 ps
at FF), and no pin is over its slew or capacitance limit. The two failures
are pending rows that nothing fails under any more; they are removed. The
port register skew passes in both modes (35.3 ps against 42.4 ps), now
that the ``clk_axi`` divider is off the chains. IR drop is 0.57%, and DRC,
LVS, routing, the levels, the goals (outline 434.16 x 387.18 um, aspect
1.12, 168,098 um2), the bench, gate-level simulation, equivalence, mutants
and coverage pass.

The one miss left is the slew at the divider's clock pin at TT, 65.4 ps
against the 60 ps that the command allows a register's clock pin. The
divider's own clock buffer hangs where the tree reaches the arrival that
the divider needs, 133 um from the divider, and drives that wire to its
clock pin alone. The flow's own timer on the command's TT parasitics gives
the same 65.4 ps. A second buffer beside the divider was tried: the tree
around it changed, and after the ECO the flow's timer on the sign-off
parasitics gave -20.9 ps of setup at ``scan_out[19]``, so it was taken
back. The miss stands in ``signoff/pending`` for the final revision.

The base top's run took 3 h 8 min.

.. code-block:: text

   tl1-base, layout of bafcf9f
   FAIL  electrical   13 of 14 items passed, 5013 s
           fail pending/*: nothing fails under the pending row tl1:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 5019 s
           fail pending/*: nothing fails under the pending row tl1:slack: remove the row
   PASS  drc          3 of 3 items passed, 8327 s
   FAIL  clocks       13 of 14 items passed, 10588 s
           fail pending/*: nothing fails under the pending row tl1:clocks: remove the row
   PASS  ir           2 of 2 items passed, 11021 s
   PASS  routing      6 of 6 items passed, 11277 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL tl1-base (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Every check of the base top passes on its own figures. Setup is +9.4 ps
at SS and hold +3.0 ps at FF, no pin is over a limit, the clocks check
passes in full, and IR drop, DRC, LVS, routing and the levels pass. The
three failures are the pending rows that the run found nothing under;
they are removed, and no run has yet been made with the list as it now
stands, so the base top is not signed off until one is.

Whole runs of both tops after the clock pin ECO
-----------------------------------------------

The base top was run again on its layout of bafcf9f with the pending list
emptied of the three rows that nothing failed under, with ``--record`` and
11 jobs. The flow at 8a159dc rebuilds the same DEF and GDS, since its ECO
lists no clock pin there. The run passed every check, in 2 h 29 min at a
peak of 37.1 GB:

.. code-block:: text

   tl1-base, layout of bafcf9f (rebuilt unchanged at 8a159dc)
   PASS  slack        36 of 36 items passed, 3475 s
   PASS  drc          3 of 3 items passed, 4224 s
   PASS  clocks       13 of 13 items passed, 8230 s
   PASS  ir           2 of 2 items passed, 8613 s
   PASS  routing      6 of 6 items passed, 8854 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tl1-base: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +9.4 ps at SS and hold +3.0 ps at FF, the worst register clock
pin is 38.8 ps at TT, port register skew 27.1 ps, and IR drop 0.47%.

The final top was run on its layout of 8a159dc, which differs from that of
bafcf9f by the ECO's repeater on the ``clk_axi`` divider's clock wire
(runs/tl1_top_clock_pin_slew.rst), with the pending list empty,
``--record`` and 6 jobs, beside the base top's run. It passed every check,
in 2 h 21 min at a peak of 36.8 GB:

.. code-block:: text

   tl1-final, layout of 8a159dc
   PASS  slack        36 of 36 items passed, 3762 s
   PASS  ir           2 of 2 items passed, 6347 s
   PASS  drc          3 of 3 items passed, 7087 s
   PASS  clocks       13 of 13 items passed, 8110 s
   PASS  routing      6 of 6 items passed, 8421 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tl1-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +6.4 ps at SS and hold +4.1 ps at FF, the worst register clock
pin is 39.0 ps at TT (65.4 ps before), port register skew 35.3 ps, and IR
drop 0.55%. The two top runs together held up to 41 GB of memory and
24 GB of swap.

The partitions were run again at 856d279 into folders of their own, on
their unchanged layouts of 58aac55 and 5f8e6fc, with the bench as it now
stands. Each passed every check and wrote the same figures as before:

====================  ================  ========  ==========  =======
Level                 Result            Time      Peak        Jobs
====================  ================  ========  ==========  =======
``tl1_bank`` base     SIGNOFF PASS, 27  25 min    4.7 GB      4
``tl1_bank`` final    SIGNOFF PASS, 27  29 min    5.1 GB      4
``tl1_tag``           SIGNOFF PASS, 27  26 min    11.2 GB     6
====================  ================  ========  ==========  =======

Flat timing and the port skew report on the final top of 8a159dc pass
(setup +11.4 ps at SS, hold +5.3 ps at FF in both modes); the base top's
layout is that of bafcf9f, on which both passed before. At 8a159dc the
floorplan and scan target check (104 items), the four-state run and the
scan shift through all 152 chains pass as well. Every level and
revision has therefore passed the sign-off command at the present flow,
but in separate runs on the build folder that the flow updates in place,
not in one ``make signoff`` from a clean checkout. A clean clone of
70ad2b2 run through ``.ci/run`` rebuilt every level's DEF byte for byte the
same as those that these runs judged. The GDS files differ in their
bytes; the one of the bank partition's base revision was compared by
content and is the same, and the others were not compared.

Schedule of make signoff
------------------------

A whole run of a top holds up to 37 GB in the command's own process, so
two tops side by side exceed the machine's 48 GB of memory and lean on
swap. The partitions' runs and the project's own checks need far less.
``make signoff`` runs in four steps, the goals of each side by side:

=====  ======================================================  ===========================
Step   Goals                                                   Jobs and sessions
=====  ======================================================  ===========================
1      the partitions' flows and abstracts, then both tops'    4 threads a stage
       flows
2      the three partitions' whole runs, the floorplan and     4 jobs a run, one timing
       scan target check, the four-state run, scan shift and   session at a time
       the port skew report
3      both tops' whole runs                                   7 jobs a run
4      flat timing of both revisions                           three sessions at once
=====  ======================================================  ===========================

Each top's run follows the partitions' runs on the same GDS, so its levels
check never meets a partition's folder that is being written. No check is
left out to save time. ``SIGNOFF_TOPS_APART=1`` runs the two tops one after
the other at 14 jobs, for a machine without the swap that step 3 needs.

make signoff from a clean checkout at 6a2cb1e
---------------------------------------------

A fresh clone of 6a2cb1e, with an empty build folder, ran ``make signoff``
at four threads a stage. It rebuilt every level from the RTL to GDS, the
top's ECO stages and the partitions' abstracts included, and passed every
goal:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tl1_bank-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tl1_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tl1-final: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS tl1-base: 31 passed; not applicable: frozen, antenna, rebuilt
   FLOORPLAN PASS: 104 passed, 0 open, 0 failed
   scan shift: PASS, 152 of 152 chains in 5 designs pass (467 s)
   PORT SKEW PASS: 0 failures; see build/flat/final/port_skew/summary.txt
   FLAT TIMING PASS: 6 sessions, 0 failures; see build/flat/base/summary.txt
   FLAT TIMING PASS: 6 sessions, 0 failures; see build/flat/final/summary.txt
   15 passed, 0 failed, 0 skipped

Every level's DEF is byte for byte the one that the separate runs above
judged, and the figures of every level equal theirs to the last digit in
the reports:

============  ========  ========  =======  =======  =======  =======  ==========  =====
Level         Revision  Setup SS  Hold SS  Hold TT  Hold FF  IR drop  Clock pin   Power
                                                                      slew TT     (mW)
============  ========  ========  =======  =======  =======  =======  ==========  =====
``tl1_bank``  base      +58.5     +18.5    +12.4    +3.3     0.46%    38.5 ps     70.4
``tl1_bank``  final     +53.1     +14.7    +8.1     +3.2     0.53%    37.3 ps     72.1
``tl1_tag``   both      +50.9     +22.1    +14.8    +2.6     0.65%    37.0 ps     146.8
``tl1``       base      +9.4      +20.1    +10.2    +3.0     0.47%    38.8 ps     459.5
``tl1``       final     +6.4      +15.7    +10.7    +4.1     0.55%    39.0 ps     467.5
============  ========  ========  =======  =======  =======  =======  ==========  =====

Slack is in ps, setup in func mode and hold at each corner, which is the
same in both modes. The top's power covers the whole block at the
workload. Router and DRC violations are 0 at every level, and LVS passes
at every level.

The steps took these times, from the goals' logs:

=====  ==============================================  ===========  =====================
Step   Goals                                           Time         Peak memory and swap
=====  ==============================================  ===========  =====================
1      flows, partitions then tops                     28 min       16.7 GB
2      partitions' runs (bank base 25 min, bank        39 min       44.3 GB
       final 28 min, tag 39 min), port skew 28 min,
       scan shift 8 min
3      tops' runs (final 2 h 29 min, base 2 h 44 min)  2 h 44 min   48.2 GB and 40.3 GB
                                                                    of swap
4      flat timing, both revisions                     18 min       18.2 GB
=====  ==============================================  ===========  =====================

Flat timing gave setup +4.2 ps (base) and +11.4 ps (final) at SS and hold
+3.9 ps and +5.3 ps at FF, met at every corner in both modes, the same as
before. The whole run took 4 h 9 min.

Memory was sampled once a minute with ``free``. In step 3 the two tops'
runs held 20.6 and 18.4 GB resident after twelve minutes, and memory and
swap together reached 88.5 GB 53 minutes into the step. The machine's
24 GB swap file would not have held that, and two more swap files (20 GB
and 10 GB) were added while the step ran. A machine for ``make signoff``
therefore needs about 90 GB of memory and swap together, or
``SIGNOFF_TOPS_APART=1``, which adds about 2 h 30 min. This run sampled only
the machine's totals. Its largest single process held 25.7 GB resident at
most, with the rest in swap. Each run's own peak is the one measured in
the separate runs above (bank 4.7 and 5.1 GB, tag 11.2 GB, tops 37.1 and
36.8 GB).

Runs on the layouts of 99c33b6
------------------------------

The repaired RTL's layouts of :doc:`tl1_top_south_band` were judged by
these runs, on four to seven jobs each. The partitions' runs ran at
6e0cd4f, whose partition flow is that of 99c33b6, and passed every check
with release 1.0's figures:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tl1_bank-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tl1_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both tops' whole runs (``-j 7 --record``, side by side) stopped after about
an hour, when the disk filled while the DRC check wrote its windows of
the GDS; the flow's trial layouts and a CI clone shared the disk. Before
that they passed lock, size, structure, design, equivalence, bench,
coverage, crossings, placement, gate-level simulation, grid, mutants,
power and the RTL check in both revisions. The other checks then ran in a
second run of each top (``--only`` with the remaining checks, ``-j 7
--record``):

============  ====================  ====================  ===========================================
Check         Base                  Final                 Note
============  ====================  ====================  ===========================================
slack         38 items, 2 failed    37 items, 1 failed    only the stale pending rows of the earlier
                                                          layouts failed; every corner and mode met
electrical    PASS, 13              PASS, 13              slew, capacitance, fanout, port buffers
parasitics    PASS                  PASS
corners       PASS                  PASS
macros        PASS                  PASS
lvs           PASS                  PASS
ir            PASS                  PASS
clocks        PASS                  PASS
sdc           PASS                  PASS
constrained   PASS                  PASS
exceptions    PASS                  PASS
drc           not finished          PASS
routing       PASS                  PASS
levels        not finished          PASS
faults        not finished          PASS
goals         not finished          error                 its figures come from the bench and
                                                          placement checks of the first run
record        not finished          N/A, wrote 7 figures
============  ====================  ====================  ===========================================

The final top's second run ended:

.. code-block:: text

   ERROR goals        0 of 7 items passed, 0 s
           error bench_hit_texels_per_cycle: this run measured no figure bench_hit_texels_per_cycle; ...
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   figures: wire_length_um=1.9616e+06 period_ns=0.847 setup_slack_ns=0.048669 hold_slack_ns=0.003001 timed_endpoints=68128 exceptions=3 excepted_endpoints=0
   SIGNOFF FAIL tl1-final (not signed off): 14 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, power

The goals check reads the bench's throughput and latency and the die's
size from checks that only the first run held, so split in two it cannot
judge them; the same goals passed in every whole run before. The record
renewed only the figures that the second run measured: the tops' cell
area, power and synthesis cells in ``runs/signoff.csv`` are still those of
the release's layouts.

The slack check's only failures were rows of ``signoff/pending`` under
which nothing failed any more, which are removed. Setup at SS in func
mode is +44.7 ps (base) and +48.7 ps (final), hold +13.7 / +7.5 / +3.1 ps
and +14.0 / +7.6 / +3.0 ps at SS / TT / FF, in both modes. The rows
marked as not finished had not ended when these notes were written.

Flat timing (``scripts/flat_timing.py``, one session at a time, both
revisions side by side) passed on the netlists and parasitics of these
runs:

========  ========  =======  =======  =======
Revision  Setup SS  Hold SS  Hold TT  Hold FF
========  ========  =======  =======  =======
base      +48.4     +13.7    +7.5     +2.6
final     +47.3     +14.0    +7.6     +2.6
========  ========  =======  =======  =======

The port skew report passed (worst across a partition pin -78.1 ps at SS
in the base top and -69.1 ps in the final top, both a ``tx_mask`` pin of
an upper partition into the lane merge, which is clocked late on
purpose). The floorplan and scan target check passed all 104 items on the
placed DEFs of 2768d56, whose placement is that of 99c33b6. Scan shift
passed through all 152 chains, and the four-state run passed.

make signoff from a clean checkout at f7d8f80
---------------------------------------------

A fresh clone of f7d8f80, with an empty build folder, ran ``make signoff
THREADS=4 SIGNOFF_WHOLE_FLAGS=--record``. It rebuilt every level of the
repaired RTL from synthesis to GDS, the partitions' abstracts and the
tops' ECO rounds included, and every goal passed:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tl1_bank-final: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tl1_tag: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tl1-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS tl1-final: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   FLOORPLAN PASS: 104 passed, 0 open, 0 failed
   scan shift: PASS, 152 of 152 chains in 5 designs pass (1317 s)
   PORT SKEW PASS: 0 failures; see build/flat/base/port_skew/summary.txt
   PORT SKEW PASS: 0 failures; see build/flat/final/port_skew/summary.txt
   FLAT TIMING PASS: 6 sessions, 0 failures; see build/flat/base/summary.txt
   FLAT TIMING PASS: 6 sessions, 0 failures; see build/flat/final/summary.txt
   15 passed, 0 failed, 0 skipped

The record check wrote each run's figures to ``runs/signoff.csv`` instead
of comparing them, which is what ``--record`` does, and the file is
committed with those figures. The tops' slack, cell area, power and
synthesis figures there were the release's until this run. The clone did
not stand beside the locked limits, so the lock check had nothing to
compare there. ``signoff run signoff/LEVEL.toml --only lock`` from the
project's checkout then passed (2 of 2 items) for ``tl1``, ``tl1_bank``
and ``tl1_tag``, and the limits files are unchanged since release 1.0.

The tops' slack figures equal those of the runs on the layouts of 99c33b6
to the tenth of a ps, and the partitions' figures equal release 1.0's.
CI's clean clone of the same commit (``bash .ci/run``, beside this run)
built every level's routed DEF byte for byte the same as this run.

============  ========  ========  =======  =======  =======  =======  ==========  ==========  =====
Level         Revision  Setup SS  Hold SS  Hold TT  Hold FF  IR drop  Clock pin   Port        Power
                                                                      slew TT     skew        (mW)
============  ========  ========  =======  =======  =======  =======  ==========  ==========  =====
``tl1_bank``  base      +58.5     +18.5    +12.4    +3.3     0.47%    38.5 ps     15.3 ps     70.4
``tl1_bank``  final     +53.1     +14.7    +8.1     +3.2     0.54%    37.3 ps     17.0 ps     72.2
``tl1_tag``   both      +50.9     +22.1    +14.8    +2.6     0.65%    37.0 ps     14.1 ps     146.8
``tl1``       base      +44.7     +13.7    +7.5     +3.1     0.47%    40.2 ps     28.4 ps     462.2
``tl1``       final     +48.7     +14.0    +7.6     +3.0     0.48%    38.1 ps     32.1 ps     469.8
============  ========  ========  =======  =======  =======  =======  ==========  ==========  =====

Slack is in ps, setup in func mode and hold at each corner, which is the
same in both modes. The top's power covers the whole block at the
workload. Router and DRC violations are 0 at every level, LVS passes at
every level, and the tops' runs measured 32 fills in 32 cycles in miss
order and in random order, one fill in every cycle with one due, and
every credit back within 6 cycles.

The steps took these times, from the goals' logs and status files:

=====  ==============================================  ===========  =====================
Step   Goals                                           Time         Peak memory and swap
=====  ==============================================  ===========  =====================
1      flows, partitions then tops                     56 min       not sampled
2      partitions' runs (bank base 68 min, bank        1 h 30 min   78.5 GB
       final 78 min, tag 1 h 30 min), port skew
       69 min, scan shift 22 min
3      tops' runs (base 2 h 33 min, final 2 h 47 min)  2 h 48 min   79.6 GB
4      flat timing, both revisions                     21 min       20.0 GB
=====  ==============================================  ===========  =====================

Flat timing read every level's netlist and the sign-off command's
parasitics from these runs and passed at every corner in both modes:

========  ========  =======  =======  =======
Revision  Setup SS  Hold SS  Hold TT  Hold FF
========  ========  =======  =======  =======
base      +48.4     +13.7    +7.5     +2.6
final     +47.3     +14.0    +7.6     +2.6
========  ========  =======  =======  =======

The whole run took 5 h 36 min. CI's clean clone ran beside steps 1 to 3
for its first 2 h 45 min, at a lower priority, which slowed both: the
partitions' runs took about twice as long as at 6a2cb1e, and the peak of
step 2 includes CI's processes. The machine had 47 GB of memory and
40 GB of swap, and 52 GB of swap from step 3 on.

Base top of 462eeb6
-------------------

Commit 462eeb6 changed the fill table and the scheduler of the base
revision, both in the top. The base top was laid out again
(runs/tl1_base_buffer_wait.rst) and judged by its whole run,
``make signoff-whole-tl1-base SIGNOFF_TOPS_APART=1
SIGNOFF_WHOLE_FLAGS=--record`` (``-j 14``), on the layout that the flow of
9a5c775 builds (its routed DEF is byte-identical to the one judged). The
partitions and the final top were not laid out again: their synthesized
netlists and routed DEFs equal those of the run above. Every check of the
sign-off command passed but ``levels``:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail tl1_tag: build/signoff/tl1_tag/report.json says PASS, but changed since: rtl/tl1.sv, rtl/tl1_fill_table.sv, rtl/tl1_scheduler.sv
           fail tl1_bank: build/signoff/tl1_bank-base/report.json says PASS, but changed since: rtl/tl1.sv, rtl/tl1_fill_table.sv, rtl/tl1_scheduler.sv
   SIGNOFF FAIL tl1-base (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

The partitions' reports came from the run at f7d8f80, and their design
descriptions read every RTL file, so the check counts them as stale even
though the partitions' netlists are unchanged.

========  ========  =======  =======  =======  =======  ==========  ==========  =====
Level     Setup SS  Hold SS  Hold TT  Hold FF  IR drop  Clock pin   Port        Power
                                                        slew TT     skew        (mW)
========  ========  =======  =======  =======  =======  ==========  ==========  =====
``tl1``   +7.2      +11.1    +6.3     +3.0     0.54%    38.6 ps     25.5 ps     459.9
========  ========  =======  =======  =======  =======  ==========  ==========  =====

The worst setup end is ``u_merge.tex_data[858]`` from ``u_bank1``, and the
worst hold end at FF a scan path from the fill port's ``wr_row`` into the
scheduler's ``ps_row``. No pin is over its slew limit (worst 318.9 ps
against 320 ps at SS), DRC and LVS pass, and the router's violations are
0. The bench in the run measured 32 fills in 32 cycles in both orders, one
fill in every cycle with one due and every credit back within 6 cycles.
The run took 2 h 6 min; its record wrote the base top's rows of
``runs/signoff.csv``.

The project's checks ran on the same layouts: ``make check-floorplan``
(104 passed), ``make sim-four-state`` (pass), ``make check-scan`` (152 of
152 chains), ``make check-port-skew FLAT_REVS=base`` (pass; 43.7 ps at SS
with 8 of 7,313 pins over 42.4 ps, 47.3 ps at FF with 21) and ``make
check-flat-timing FLAT_REVS=base`` on this run's extraction and the
partitions' runs above:

========  ========  =======  =======  =======
Revision  Setup SS  Hold SS  Hold TT  Hold FF
========  ========  =======  =======  =======
base      +0.7      +11.1    +6.2     +2.6
========  ========  =======  =======  =======

Flat setup at SS is worst from the ``tex_credit`` port into the
scheduler's credit register (+0.7 ps), then on the texel path from
``u_bank1`` into ``u_merge.tex_data[858]`` (+1.5 ps).

The partitions' whole runs then ran again on the present RTL, side by side
with ``-j 4`` and ``--record``, in 37 minutes, and a run of the ``levels``
check alone followed for each top:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tl1_bank-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tl1_tag: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       2 of 2 items passed, 29 s     (tl1-base, --only levels)
   PASS  levels       2 of 2 items passed, 26 s     (tl1-final, --only levels)

Their figures equal those of the run at f7d8f80 but for power at the
workload, 70.2 mW in the base bank partition (70.4 mW before) and
146.8 mW in the tag partition, which their records wrote. The base top's
power of 459.9 mW counts each partition with its earlier run's figure.

Both tops at df04af7
--------------------

Both tops' whole runs then ran side by side on the same layouts, after the
partitions' runs above, so that every level's report was current:
``make -j2 signoff-whole-tl1-base signoff-whole-tl1-final
SIGNOFF_WHOLE_FLAGS=--record`` (``-j 7`` each) on a checkout of df04af7.

.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tl1-final: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tl1-base: 30 passed; not applicable: frozen, antenna, rebuilt, record

========  ========  =======  =======  =======  =======  ==========  ==========  =====
Revision  Setup SS  Hold SS  Hold TT  Hold FF  IR drop  Clock pin   Port        Power
                                                        slew TT     skew        (mW)
========  ========  =======  =======  =======  =======  ==========  ==========  =====
base      +7.2      +11.1    +6.3     +3.0     0.54%    38.6 ps     25.5 ps     459.0
final     +48.7     +14.0    +7.6     +3.0     0.48%    38.1 ps     32.1 ps     469.8
========  ========  =======  =======  =======  =======  ==========  ==========  =====

Every figure equals the earlier run of the same layout (the base top
above, the final top at f7d8f80) but power, which now counts the
partitions' new reports. The worst slew is 318.9 ps in the base top and
299.9 ps in the final top, against 320 ps. The final top's run took
1 h 51 min and the base top's 2 h 18 min. Memory and swap together,
sampled once a minute with ``free``, reached 77.0 GB 42 minutes in. The
records wrote both tops' rows of ``runs/signoff.csv``.

``make check-flat-timing FLAT_JOBS=2`` then read every level's netlist
and the parasitics of these runs and passed at every corner in both modes,
with the figures of the earlier runs of the same layouts:

========  ========  =======  =======  =======
Revision  Setup SS  Hold SS  Hold TT  Hold FF
========  ========  =======  =======  =======
base      +0.7      +11.1    +6.2     +2.6
final     +47.3     +14.0    +7.6     +2.6
========  ========  =======  =======  =======

The port skew report, the floorplan and scan target check, scan shift and
the four-state run read the RTL or the flow's outputs, which are unchanged
since their runs above (base top) and at f7d8f80 (final top), and were not
run again.

A CI run of df04af7 stopped at the equivalence of the base bank partition
when the machine's disk, then 20 GB free beside two swap files, filled:

.. code-block:: text

   OSError: [Errno 28] No space left on device
   FAIL equivalence/tl1_bank-base: failed and not listed in signoff/pending

With the swap files removed, ``bash .ci/run`` on a clean clone of cf60582
(the same design, flow and scripts) passed all 28 steps in 1 h 55 min, and
its build folder held 21 GB at the end. Its routed DEFs of all five levels
are byte-identical to the ones judged above. The equivalence check of the
base bank partition, which had run out of room, took 9 s.
