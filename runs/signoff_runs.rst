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

With the input listed, ``signoff run signoff/tl1_tag.toml --only structure``
passes (7 of 7 items). The whole tag run has not been repeated since.

Top
---

The first whole run of the base revision's top (``patience = 4``, at
177c46f) was stopped by the kernel after 35 minutes at 27.5 GB, while CI
ran beside it on the same machine. It had passed lock, size, design,
equivalence, coverage, the bench, placement, gate-level simulation, the
RTL checks and the mutants, and failed only structure, on the 33 AXI write
data bits and strobes that no register reads, which are now listed. A
second whole run, started alone with the inputs listed, had passed
structure (7 of 7 items), equivalence, the bench, coverage, crossings,
placement, gate-level simulation, the mutants, the RTL checks and the
grid after 25 minutes, and was still running when this record was
written.

The slack check alone (``--only slack``) on the same database gives:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 2007 s
   fail setup/func/SS: -0.25727 ns, u_bank0/tx_data[823] to u_merge.tex_data[823]$_DFF_P_/D; 760 of 26274 endpoints miss
   fail hold/func/FF: -0.001365 ns, u_scheduler.gr_line[50]$_DFF_P_/QN to u_forward.sector_data[26]$_DFF_P_/SI; 2 of 26274 endpoints miss
   fail setup/shift/SS: -2.1942 ns, scan_en to u_regs.s_axi_rdata[12]$_DFFE_PP_/SE; 327 of 38162 endpoints miss
   fail hold/shift/FF: -0.015507 ns, s_axi_aresetn to u_regs.aresetn_q$_DFF_P_/D; 19 of 38162 endpoints miss

The func-mode setup misses lie on the texel wires from the upper bank
partitions across the lower ones to the lane merge, and the shift-mode
misses on scan_en's tree into the register block. Both stand in
``signoff/pending``. The final revision's top has no sign-off run.

The kit has no antenna rules, so the antenna check does not apply at any
level, and the DRC check uses the kit's deck as installed. Every figure
through a macro rests on its typical-only timing view with a 10% derate and
is an estimate.

