Runs
====

Synthesis at the slow corner (SS, 0.63 V, 100 C) with every register kept
under its RTL name. Cell counts include the macros and the clock gates
that the RTL instantiates. The logic area leaves out the macros.

===========  ========  ======  =========  ===========  =====================
Level        Revision  Cells   Registers  Clock gates  Logic area (um2)
===========  ========  ======  =========  ===========  =====================
``tl1_bank``  base     25,091  5,157      28           4,117.5
``tl1_bank``  final    30,411  6,189      36           4,821.6
===========  ========  ======  =========  ===========  =====================

Layout runs. Slack is at the slow corner with ideal clocks, 5% derates, the
specification's uncertainty and scan flip-flops in place. Utilization is
the placed cell area (taps left out) over the core area less the macros.
Overflow is that of a trial global route of the placed database on M2 to
M6. Hold, routing and DRC figures follow with the clock tree and routing.

==========================  ========  ===========  ========  =========  ====  ========  ===  ===========
Run                         Revision  Stage        WNS (ps)  TNS (ps)   Hold  Overflow  DRC  Utilization
==========================  ========  ===========  ========  =========  ====  ========  ===  ===========
``tl1_bank`` 160 x 128.8    final     placement    -20.9     -20.9      --    55,306    --   64.6%
``tl1_bank`` 160 x 165.2    final     placement    29.4      0          --    25,061    --   41.5%
``tl1_bank`` 160 x 145.3    final     placement    77.5      0          --    8,479     --   50.7%
``tl1_bank`` 160 x 135.0    final     placement    43.0      0          --    14,497    --   58.1%
``tl1_bank`` 160 x 135.0    base      placement    65.6      0          --    --        --   51.0%
==========================  ========  ===========  ========  =========  ====  ========  ===  ===========

Records: :doc:`tl1_bank_outline`.
